#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vchan_history.h"
#include "verilated.h"

namespace {

constexpr unsigned HIST_INTERVAL = 0x320;
constexpr unsigned HIST_BIN_ADDR = 0x324;
constexpr unsigned HIST_BIN_DATA = 0x328;
constexpr unsigned HIST_BIN_FLAG = 0x32C;
constexpr unsigned HIST_INTERVALS = 0x330;
constexpr unsigned HIST_LIMIT = 0x340;
constexpr unsigned HIST_OVERRUN = 0x358;
constexpr unsigned SLIP_COUNT = 0x380;
constexpr unsigned LAST_SLIP = 0x3C0;

enum Limit { ODTU_LOW, ODTU_HIGH, OPU1_LOW, OPU1_HIGH, OPU2_LOW, OPU2_HIGH };
enum Action { NONE, NEG, POS, POS2 };

constexpr int SPACING = 80;
constexpr int END_LAG = 64;
constexpr int SLIP_LAG = 2;
constexpr int ACK_MIN = 3;
constexpr int ACK_MAX = 7;

// a request taken in cycle s writes its register with the edge that ends cycle s + 1, and an
// event of that cycle meets the write, as in the race cases of core_regs
constexpr int WRITE_CYCLE = 1;

constexpr int ACK_TIMEOUT = 40;
constexpr uint32_t INTERVAL_RESET = 10000;
constexpr int32_t LIMIT_RESET[6] = {-65535, 65535, -65535, 65535, -65535, 65535};
constexpr uint64_t NEVER = ~0ull;

const char* const CHECKS[] = {
    "protocol",       "reset_no_ack",   "reset_outputs", "reset_values",  "reset_first_cycle",
    "reset_clears",   "register_rw",    "unmapped",      "count_actions", "interval_length",
    "ring_wrap",      "mark_boundary",  "ports_together", "mode_10g",     "not_in_run",
    "saturation",     "bin_read",       "bin_read_live", "interval_write", "limit_trigger",
    "slip_trigger",   "slip_count",     "slip_clear_race", "last_slip",   "last_slip_follower",
    "spacing_exact",  "overrun",        "overrun_count", "random",        "testbench"};

uint64_t sim_cycle = 0;
long failures = 0;

struct Tally {
  long passed = 0;
  long failed = 0;
};
std::map<std::string, Tally> tally;

// a planted run may end once every check of its row has failed
std::set<std::string> stop_on;
struct Stopped {};

std::string strf(const char* format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  return text;
}

void check(const std::string& name, bool ok, const std::string& detail) {
  Tally& t = tally[name];
  if (ok) {
    t.passed++;
    return;
  }
  t.failed++;
  failures++;
  if (t.failed <= 5) std::printf("FAIL %s: cycle %" PRIu64 ", %s\n", name.c_str(), sim_cycle, detail.c_str());
  if (stop_on.empty()) return;
  for (const std::string& other : stop_on)
    if (tally[other].failed == 0) return;
  throw Stopped{};
}

int32_t sign17(uint32_t value) {
  value &= 0x1FFFF;
  return (value & 0x10000) ? int32_t(value) - 0x20000 : int32_t(value);
}

unsigned port_of(int channel) { return unsigned(channel) / 4; }

// a value as a framer folds it, within 14 bits and sign-extended to 16
int32_t slip_bytes(std::mt19937_64& rng) { return int32_t(rng() % 16384) - 8192; }

// stimulus of one cycle

struct Event {
  bool valid = false;
  uint8_t code = 0;
  uint8_t action = NONE;
  uint8_t disagree = 0;
  bool invalid = false;
  uint8_t mfas = 0;

  uint32_t packed() const {
    if (!valid) return 0;
    return 1u << 15 | uint32_t(code & 3) << 13 | uint32_t(action & 3) << 11 | uint32_t(disagree & 3) << 9 |
           uint32_t(invalid) << 8 | mfas;
  }
};

struct Inputs {
  bool rst_n = true;
  uint8_t mark = 0;
  uint8_t mode = 0;
  uint16_t run = 0xFFFF;
  uint16_t odu1 = 0;
  uint8_t odu2 = 0;
  int32_t odu1_value[16] = {};
  int32_t odu2_value[4] = {};
  Event odtu[16];
  Event opu[16];

  Event& event(int source) { return source < 16 ? odtu[source] : opu[source - 16]; }
  const Event& event(int source) const { return source < 16 ? odtu[source] : opu[source - 16]; }

  // an odu2 slip counts on every channel of a tributary port and on channel 4p of a 10G port
  bool odu2_at(int c) const { return (odu2 >> port_of(c) & 1) && (!(mode >> port_of(c) & 1) || c % 4 == 0); }
  bool slip_at(int c) const { return (odu1 >> c & 1) || odu2_at(c); }
  uint32_t slip_value(int c) const {
    return odu2_at(c) ? 0x10000u | (uint32_t(odu2_value[port_of(c)]) & 0xFFFF) : uint32_t(odu1_value[c]) & 0xFFFF;
  }
  void slip1(int c, int32_t value) {
    odu1 |= uint16_t(1u << c);
    odu1_value[c] = value;
  }
  void slip2(int p, int32_t value) {
    odu2 |= uint8_t(1u << p);
    odu2_value[p] = value;
  }
};

Event make_event(std::mt19937_64& rng, const int weights[4]) {
  Event e;
  e.valid = true;
  int total = weights[0] + weights[1] + weights[2] + weights[3];
  int draw = int(rng() % uint64_t(total));
  e.action = 0;
  while (draw >= weights[e.action]) draw -= weights[e.action++];
  e.code = uint8_t(rng() & 3);
  e.disagree = uint8_t(rng() % 5 == 0 ? (rng() & 3) : 0);
  e.mfas = uint8_t(rng());
  if (e.action == NONE && rng() % 3 == 0) e.invalid = true;
  return e;
}

Event action_event(int action) {
  Event e;
  e.valid = true;
  e.action = uint8_t(action);
  e.code = uint8_t(action);
  return e;
}

// model of the specification

struct Version {
  uint64_t mark = 0;
  int64_t index = -1;
  uint32_t pos_lo = 0, pos_hi = 0, neg_lo = 0, neg_hi = 0;
  bool flag_must = false, flag_may = false, zeroed = false;

  bool data_ok(uint32_t value) const {
    uint32_t pos = value & 0xFFFF, neg = value >> 16;
    return pos >= pos_lo && pos <= pos_hi && neg >= neg_lo && neg <= neg_hi;
  }
  bool flag_ok(bool flag) const { return flag == flag_must || flag == flag_may || (zeroed && !flag); }
  std::string text() const {
    std::string out = pos_lo == pos_hi ? strf("pos %u", pos_hi) : strf("pos %u..%u", pos_lo, pos_hi);
    out += neg_lo == neg_hi ? strf(" neg %u", neg_hi) : strf(" neg %u..%u", neg_lo, neg_hi);
    out += flag_must == flag_may ? strf(" flag %d", flag_must) : " flag either";
    if (index >= 0) out += strf(" (interval %" PRId64 ")", index);
    else out += " (cleared)";
    return out;
  }
};

struct PortState {
  uint64_t mark;
  uint64_t serial;
  uint64_t intervals;
  uint32_t frames;
  uint32_t value() const { return uint32_t(intervals & 0xFFFF) | frames << 16; }
};

struct End {
  int port;
  uint64_t mark;
  bool ten_g;
  int64_t net_lo[4][2], net_hi[4][2];
  bool flag_must[4], flag_may[4], matched[4];
};

struct Slip {
  uint64_t cycle;
  uint32_t value;
  bool fast;
};

struct Accumulator {
  uint64_t pos = 0, neg = 0, loss = 0;
};

class Model {
 public:
  std::deque<End> ends;
  std::vector<Slip> slips[16];
  std::function<void(int, uint64_t, bool)> on_mark;
  uint64_t ends_total = 0;

  void reset(uint64_t n) {
    interval_reg_ = INTERVAL_RESET;
    bin_addr_ = 0;
    shadow_addr_ = 0;
    shadow_.assign(1, Version{});
    effects_.clear();
    for (int r = 0; r < 6; r++) limit_history_[r].assign(1, {n, LIMIT_RESET[r]});
    for (auto& bin : bins_) bin.assign(1, Version{n, -1});
    for (auto& port : ports_) {
      port.history.assign(1, PortState{n, 0, 0, 0});
      port.seen_serial = 0;
      port.known_done = 0;
    }
    for (auto& sticky : sticky_) sticky = false;
    for (auto& channel : acc_)
      for (auto& level : channel) level = Accumulator{};
    for (auto& last : last_event_) last = NEVER;
    for (int c = 0; c < 16; c++) {
      slips[c].clear();
      slip_clear_[c] = n;
    }
    for (auto& port : odu2_slips_) port.clear();
    fast_cycles_.clear();
    overrun_clear_ = n;
    ends.clear();
  }

  void cycle(uint64_t n, const Inputs& in) {
    while (!effects_.empty() && effects_.front().first <= n) {
      effects_.front().second();
      effects_.pop_front();
    }

    // slips
    for (int c = 0; c < 16; c++) {
      if (!in.slip_at(c)) continue;
      bool fast = note_source(32 + c, n);
      slips[c].push_back({n, in.slip_value(c), fast});
    }
    for (int p = 0; p < 4; p++)
      if (in.odu2 >> p & 1) odu2_slips_[p].push_back({n, 0x10000u | (uint32_t(in.odu2_value[p]) & 0xFFFF), false});

    // justification events
    for (int source = 0; source < 32; source++) {
      const Event& e = in.event(source);
      if (!e.valid) continue;
      Accumulator& a = acc_[source % 16][source / 16];
      if (note_source(source, n)) a.loss += 2;
      if (e.action == POS) a.pos += 1;
      if (e.action == POS2) a.pos += 2;
      if (e.action == NEG) a.neg += 1;
    }

    // frame marks and run flags
    for (int p = 0; p < 4; p++) {
      bool mark = in.mark >> p & 1;
      if (!mark) {
        for (int k = 0; k < 4; k++) sticky_[4 * p + k] |= !(in.run >> (4 * p + k) & 1);
        continue;
      }
      Port& port = ports_[p];
      PortState now_state = port.history.back();
      uint32_t length = interval_reg_ == 0 ? 1 : interval_reg_;
      bool ended = now_state.frames + 1 >= length;
      if (ended) {
        End e{};
        e.port = p;
        e.mark = n;
        e.ten_g = in.mode >> p & 1;
        for (int k = 0; k < 4; k++) {
          int c = 4 * p + k;
          bool run_low = !(in.run >> c & 1);
          e.flag_must[k] = sticky_[c];
          e.flag_may[k] = sticky_[c] || run_low;
          for (int level = 0; level < 2; level++) {
            Accumulator& a = acc_[c][level];
            Version v;
            v.mark = n;
            v.index = int64_t(now_state.intervals);
            v.flag_must = e.flag_must[k];
            v.flag_may = e.flag_may[k];
            v.zeroed = e.ten_g && (k != 0 || level == 1);
            if (!v.zeroed) {
              v.pos_hi = uint32_t(std::min<uint64_t>(a.pos, 65535));
              v.neg_hi = uint32_t(std::min<uint64_t>(a.neg, 65535));
              v.pos_lo = uint32_t(std::min<uint64_t>(a.pos > a.loss ? a.pos - a.loss : 0, 65535));
              v.neg_lo = uint32_t(std::min<uint64_t>(a.neg > a.loss ? a.neg - a.loss : 0, 65535));
            }
            e.net_lo[k][level] = int64_t(v.pos_lo) - int64_t(v.neg_hi);
            e.net_hi[k][level] = int64_t(v.pos_hi) - int64_t(v.neg_lo);
            auto& bin = bins_[c * 32 + level * 16 + (now_state.intervals & 15)];
            bin.push_back(v);
            if (bin.size() > 4) bin.pop_front();
            a = Accumulator{};
          }
          sticky_[c] = run_low;
        }
        ends.push_back(e);
        ends_total++;
        port.history.push_back({n, now_state.serial + 1, now_state.intervals + 1, 0});
      } else {
        for (int k = 0; k < 4; k++) sticky_[4 * p + k] |= !(in.run >> (4 * p + k) & 1);
        port.history.push_back({n, now_state.serial + 1, now_state.intervals, now_state.frames + 1});
      }
      if (port.history.size() > 16) port.history.pop_front();
      if (on_mark) on_mark(p, n, ended);
    }
  }

  void taken(bool write, unsigned addr, uint32_t data, uint64_t s) {
    if (!write || (addr & 3)) return;
    uint64_t at = s + WRITE_CYCLE;
    std::function<void()> effect;
    if (addr == HIST_INTERVAL) {
      effect = [this, data] { interval_reg_ = data & 0xFFFF; };
    } else if (addr == HIST_BIN_ADDR) {
      effect = [this, data] { bin_addr_ = data & 0x1FF; };
    } else if (addr >= HIST_LIMIT && addr < HIST_LIMIT + 24) {
      int r = int(addr - HIST_LIMIT) / 4;
      effect = [this, r, at, data] {
        limit_history_[r].push_back({at, sign17(data)});
        if (limit_history_[r].size() > 16) limit_history_[r].erase(limit_history_[r].begin());
      };
    } else if (addr == HIST_OVERRUN) {
      effect = [this, at] { overrun_clear_ = at; };
    } else if (addr >= SLIP_COUNT && addr < SLIP_COUNT + 64) {
      int c = int(addr - SLIP_COUNT) / 4;
      effect = [this, c, at] { slip_clear_[c] = at; };
    }
    if (effect) effects_.push_back({at, effect});
  }

  // checks a completed read against every value the specification allows
  bool read(unsigned addr, uint32_t value, uint64_t s, uint64_t a, std::string& expected) {
    std::vector<uint32_t> allowed;
    bool ok = false;
    if (addr & 3) {
      allowed.push_back(0);
    } else if (addr == HIST_INTERVAL) {
      allowed.push_back(interval_reg_);
    } else if (addr == HIST_BIN_ADDR) {
      allowed.push_back(bin_addr_);
    } else if (addr == HIST_BIN_DATA) {
      return read_bin(value, s, a, expected);
    } else if (addr == HIST_BIN_FLAG) {
      for (const Version& v : shadow_)
        for (int flag = 0; flag < 2; flag++)
          if (v.flag_ok(flag)) allowed.push_back(shadow_addr_ << 16 | uint32_t(flag));
    } else if (addr >= HIST_INTERVALS && addr < HIST_INTERVALS + 16) {
      return read_intervals(int(addr - HIST_INTERVALS) / 4, value, s, a, expected);
    } else if (addr >= HIST_LIMIT && addr < HIST_LIMIT + 24) {
      allowed.push_back(uint32_t(limit_history_[(addr - HIST_LIMIT) / 4].back().second));
    } else if (addr == HIST_OVERRUN) {
      uint64_t bound = overrun_bound(a);
      ok = value <= bound;
      expected = bound == 0 ? "0x00000000" : strf("0 to %" PRIu64, bound);
      return ok;
    } else if (addr >= SLIP_COUNT && addr < SLIP_COUNT + 64) {
      return read_slip_count(int(addr - SLIP_COUNT) / 4, value, s, a, expected);
    } else if (addr >= LAST_SLIP && addr < LAST_SLIP + 64) {
      return read_last_slip(int(addr - LAST_SLIP) / 4, value, s, a, expected);
    } else {
      allowed.push_back(0);
    }
    for (uint32_t v : allowed) {
      ok |= v == value;
      expected += (expected.empty() ? "" : " or ") + strf("0x%08x", v);
    }
    return ok;
  }

  // limits that an interval end at mark may be compared with, known at cycle upto
  std::vector<int32_t> limit_candidates(int r, uint64_t mark, uint64_t upto) const {
    std::vector<int32_t> values;
    const auto& history = limit_history_[r];
    int32_t before = history.front().second;
    for (const auto& entry : history)
      if (entry.first < mark) before = entry.second;
    values.push_back(before);
    for (const auto& entry : history)
      if (entry.first >= mark && entry.first <= std::min(mark + END_LAG, upto)) values.push_back(entry.second);
    return values;
  }

  void end_state(const End& e, int k, uint64_t upto, bool& may, bool& must) const {
    may = must = false;
    if (e.ten_g && k != 0) return;
    auto level = [&](int l, int low, bool& any, bool& all) {
      any = false;
      all = true;
      for (int32_t lo : limit_candidates(low, e.mark, upto))
        for (int32_t hi : limit_candidates(low + 1, e.mark, upto)) {
          any |= e.net_lo[k][l] < lo || e.net_hi[k][l] > hi;
          all &= e.net_hi[k][l] < lo || e.net_lo[k][l] > hi;
        }
    };
    bool any0, all0, any1 = false, all1 = false;
    if (e.ten_g) {
      level(0, OPU2_LOW, any0, all0);
    } else {
      level(0, ODTU_LOW, any0, all0);
      level(1, OPU1_LOW, any1, all1);
    }
    may = !e.flag_must[k] && (any0 || any1);
    must = !e.flag_may[k] && (all0 || all1);
  }

  // views for the tests
  uint64_t intervals(int p) const { return ports_[p].history.back().intervals; }
  uint32_t frames(int p) const { return ports_[p].history.back().frames; }
  unsigned bin_addr() const { return bin_addr_; }
  const Version& newest(unsigned bin) const { return bins_[bin].back(); }
  uint64_t overrun_bound(uint64_t a) const {
    uint64_t bound = 0;
    for (uint64_t cycle : fast_cycles_)
      if (cycle + SPACING >= overrun_clear_ && cycle < a) bound++;
    return bound;
  }
  // The latest slip of a follower channel of a 10G port came from the odu2
  // framer before the mode change, and that framer has since counted a slip
  // of channel 4p alone. The follower then reads the value of that later slip.
  bool follower(int c, uint64_t a) const {
    if (c % 4 == 0) return false;
    const Slip* latest = nullptr;
    for (const Slip& slip : slips[c])
      if (slip.cycle < a) latest = &slip;
    if (latest == nullptr || !(latest->value & 0x10000)) return false;
    for (const Slip& slip : odu2_slips_[port_of(c)])
      if (slip.cycle > latest->cycle && slip.cycle < a) return true;
    return false;
  }
  uint64_t slips_since_clear(int c) const {
    uint64_t count = 0;
    for (const Slip& slip : slips[c]) count += slip.cycle >= slip_clear_[c];
    return count;
  }

 private:
  struct Port {
    std::deque<PortState> history;
    uint64_t seen_serial = 0;
    uint64_t known_done = 0;
  };

  uint32_t interval_reg_ = INTERVAL_RESET;
  unsigned bin_addr_ = 0;
  unsigned shadow_addr_ = 0;
  std::vector<Version> shadow_;
  std::deque<std::pair<uint64_t, std::function<void()>>> effects_;
  std::vector<std::pair<uint64_t, int32_t>> limit_history_[6];
  std::deque<Version> bins_[512];
  Port ports_[4];
  bool sticky_[16] = {};
  Accumulator acc_[16][2];
  uint64_t last_event_[48] = {};
  uint64_t slip_clear_[16] = {};
  std::vector<Slip> odu2_slips_[4];
  std::vector<uint64_t> fast_cycles_;
  uint64_t overrun_clear_ = 0;

  bool note_source(int source, uint64_t n) {
    bool fast = last_event_[source] != NEVER && n - last_event_[source] < uint64_t(SPACING);
    last_event_[source] = n;
    if (fast) fast_cycles_.push_back(n);
    return fast;
  }

  bool read_bin(uint32_t value, uint64_t s, uint64_t a, std::string& expected) {
    unsigned bin = bin_addr_;
    const Port& port = ports_[bin >> 7];
    const auto& history = bins_[bin];
    size_t base = 0;
    for (size_t i = 0; i < history.size(); i++)
      if (history[i].index < 0 || history[i].mark + END_LAG < s || uint64_t(history[i].index) < port.known_done)
        base = i;
    std::vector<Version> candidates, matched;
    for (size_t i = base; i < history.size(); i++)
      if (i == base || history[i].mark + 2 <= a) candidates.push_back(history[i]);
    for (const Version& v : candidates)
      if (v.data_ok(value)) matched.push_back(v);
    expected = strf("bin 0x%03x ", bin);
    for (size_t i = 0; i < candidates.size(); i++) expected += (i ? " or " : "") + candidates[i].text();
    shadow_addr_ = bin;
    shadow_ = matched.empty() ? candidates : matched;
    bin_addr_ = (bin + 1) & 511;
    return !matched.empty();
  }

  bool read_intervals(int p, uint32_t value, uint64_t s, uint64_t a, std::string& expected) {
    Port& port = ports_[p];
    const auto& history = port.history;
    size_t base = 0;
    for (size_t i = 0; i < history.size(); i++)
      if (history[i].mark + END_LAG < s || history[i].serial <= port.seen_serial) base = i;
    expected.clear();
    bool ok = false;
    for (size_t i = base; i < history.size(); i++) {
      if (i != base && history[i].mark + 1 >= a) break;
      expected += (expected.empty() ? "" : " or ") + strf("0x%08x", history[i].value());
      if (history[i].value() == value && !ok) {
        ok = true;
        port.seen_serial = history[i].serial;
        port.known_done = std::max(port.known_done, history[i].intervals);
      }
    }
    return ok;
  }

  bool read_slip_count(int c, uint32_t value, uint64_t s, uint64_t a, std::string& expected) {
    uint64_t low = 0, high = 0, fast = 0;
    for (const Slip& slip : slips[c]) {
      if (slip.cycle < slip_clear_[c]) continue;
      low += slip.cycle < s;
      high += slip.cycle < a;
      fast += slip.fast;
    }
    low = low > fast ? low - fast : 0;
    expected = low == high ? strf("0x%08" PRIx64, high) : strf("%" PRIu64 " to %" PRIu64, low, high);
    return value >= low && value <= high;
  }

  // LAST_SLIP after the slips before cycle t. With bit 16 set it reads the
  // latest odu2 slip of the port, which may not have counted on this channel.
  uint32_t last_slip_at(int c, uint64_t t) const {
    uint32_t value = 0;
    for (const Slip& slip : slips[c])
      if (slip.cycle < t) value = slip.value;
    if (value & 0x10000)
      for (const Slip& slip : odu2_slips_[port_of(c)])
        if (slip.cycle < t) value = slip.value;
    return value;
  }

  bool read_last_slip(int c, uint32_t value, uint64_t s, uint64_t a, std::string& expected) {
    const auto& port = odu2_slips_[port_of(c)];
    std::vector<uint32_t> allowed{last_slip_at(c, s)};
    bool lossy = false;
    for (const Slip& slip : slips[c]) {
      lossy |= slip.fast;
      if (slip.cycle >= s && slip.cycle < a) allowed.push_back(last_slip_at(c, slip.cycle + 1));
    }
    for (const Slip& slip : port)
      if (slip.cycle >= s && slip.cycle < a) allowed.push_back(last_slip_at(c, slip.cycle + 1));
    if (lossy) {
      for (const Slip& slip : slips[c]) allowed.push_back(slip.value);
      for (const Slip& slip : port) allowed.push_back(slip.value);
    }
    bool ok = false;
    expected.clear();
    for (size_t i = 0; i < allowed.size() && i < 4; i++) expected += (i ? " or " : "") + strf("0x%08x", allowed[i]);
    for (uint32_t v : allowed) ok |= v == value;
    return ok;
  }

};

// stimulus generator

struct Traffic {
  bool marks = false;
  bool events = false;
  bool slips = false;
  uint8_t ports = 0xF;
  bool aligned = false;
  int mark_min = SPACING, mark_max = SPACING;
  int gap_min = SPACING, gap_max = SPACING;
  int slip_min = SPACING, slip_max = SPACING;
  uint32_t sources = 0xFFFFFFFF;
  uint16_t slip_channels = 0xFFFF;
  uint8_t slip_ports = 0xF;
  int weights[4] = {1, 1, 1, 1};
  double run_drop = 0.0;
  int run_hold = 1;
  bool quiet[4] = {};
  uint64_t next_mark[4] = {};
  uint64_t next_event[52] = {};
  int run_left[16] = {};

  int between(std::mt19937_64& rng, int low, int high) { return low + int(rng() % uint64_t(high - low + 1)); }

  // random phases, never closer to earlier events than the spacing allows
  void start(uint64_t n, std::mt19937_64& rng) {
    for (int p = 0; p < 4; p++) next_mark[p] = std::max(next_mark[p], n + between(rng, 1, mark_max));
    if (aligned) next_mark[0] = std::max({next_mark[0], next_mark[1], next_mark[2], next_mark[3]});
    for (int i = 0; i < 52; i++)
      next_event[i] = std::max(next_event[i], n + between(rng, 1, i < 32 ? gap_max : slip_max));
  }

  void step(uint64_t n, Inputs& in, std::mt19937_64& rng) {
    if (marks) {
      if (aligned) {
        if (n >= next_mark[0]) {
          in.mark |= ports;
          next_mark[0] = n + between(rng, mark_min, mark_max);
        }
      } else {
        for (int p = 0; p < 4; p++)
          if ((ports >> p & 1) && n >= next_mark[p]) {
            in.mark |= 1 << p;
            next_mark[p] = n + between(rng, mark_min, mark_max);
          }
      }
    }
    if (events)
      for (int i = 0; i < 32; i++) {
        int p = (i % 16) / 4;
        if (!(sources >> i & 1) || n < next_event[i] || (in.mark >> p & 1) || quiet[p]) continue;
        in.event(i) = make_event(rng, weights);
        next_event[i] = n + between(rng, gap_min, gap_max);
      }
    // an odu2 slip waits until every channel of its port is free, and now and
    // then meets an odu1 slip of one of them in its cycle
    if (slips) {
      for (int p = 0; p < 4; p++) {
        bool free = (slip_ports >> p & 1) && n >= next_event[48 + p];
        for (int k = 0; k < 4; k++) free = free && n >= next_event[32 + 4 * p + k];
        if (!free) continue;
        in.slip2(p, slip_bytes(rng));
        next_event[48 + p] = n + between(rng, slip_min, slip_max);
        for (int k = 0; k < 4; k++) {
          int c = 4 * p + k;
          next_event[32 + c] = n + between(rng, slip_min, slip_max);
          if (!(in.mode >> p & 1) && (slip_channels >> c & 1) && rng() % 6 == 0) in.slip1(c, slip_bytes(rng));
        }
      }
      for (int c = 0; c < 16; c++) {
        if (!(slip_channels >> c & 1) || n < next_event[32 + c] || (in.mode >> port_of(c) & 1)) continue;
        in.slip1(c, slip_bytes(rng));
        next_event[32 + c] = n + between(rng, slip_min, slip_max);
      }
    }
    if (run_drop > 0)
      for (int c = 0; c < 16; c++) {
        if (run_left[c] == 0 && std::uniform_real_distribution<double>(0, 1)(rng) < run_drop)
          run_left[c] = between(rng, 1, run_hold);
        if (run_left[c] > 0) {
          in.run &= ~(1u << c);
          run_left[c]--;
        }
      }
  }
};

struct Access {
  bool active = false, write = false, taken = false, done = false, timed_out = false;
  unsigned addr = 0;
  uint32_t data = 0, result = 0;
  uint64_t taken_at = 0, ack_at = 0;
};

// testbench

class Bench {
 public:
  Model model;
  Traffic traffic;
  std::mt19937_64 rng;
  uint64_t now = 0;
  bool rst_level = false;
  uint16_t run_level = 0xFFFF;
  uint8_t mode_level = 0;
  bool fast_allowed = false;
  std::string context;
  Access last;
  long limit_pulses = 0, limit_quiet_ends = 0, slip_pulses = 0;
  uint64_t lag_min = NEVER, lag_max = 0;
  std::function<void(uint64_t, Inputs&)> extra;

  Bench(VerilatedContext* context, uint64_t seed) : rng(seed), top_(new Vchan_history(context)) {
    top_->clk = 0;
    top_->rst_n = 1;
    top_->reg_valid = 0;
    top_->eval();
    top_->rst_n = 0;
    top_->eval();
    model.reset(0);
    std::fill(std::begin(rule_last_), std::end(rule_last_), NEVER);
    std::fill(std::begin(rule_mark_), std::end(rule_mark_), NEVER);
  }
  ~Bench() { top_->final(); }

  void at(uint64_t cycle, std::function<void(Inputs&)> action) { schedule_.emplace(cycle, std::move(action)); }

  void cycle() {
    sim_cycle = now;
    Inputs in;
    in.rst_n = rst_level;
    in.run = run_level;
    in.mode = mode_level;
    traffic.step(now, in, rng);
    auto range = schedule_.equal_range(now);
    std::vector<std::function<void(Inputs&)>> actions;
    for (auto it = range.first; it != range.second; ++it) actions.push_back(it->second);
    schedule_.erase(range.first, range.second);
    for (auto& action : actions) action(in);
    if (extra) extra(now, in);
    rules(in);
    drive(in);
    top_->eval();

    bool ack = top_->reg_ack;
    uint32_t rdata = top_->reg_rdata;
    uint16_t slip_trigger = top_->slip_trigger;
    uint16_t limit_trigger = top_->limit_trigger;
    if (!in.rst_n) {
      model.reset(now);
      check("reset_no_ack", !ack, "reg_ack while the core is in reset");
      check("reset_outputs", slip_trigger == 0 && limit_trigger == 0,
            strf("triggers 0x%04x 0x%04x in reset", slip_trigger, limit_trigger));
      if (access_.active && !access_.done) access_.taken = false;
      for (auto& pulses : slip_pulses_) pulses.clear();
      for (auto& last_event : rule_last_) last_event = NEVER;
      for (auto& mark : rule_mark_) mark = NEVER;
    } else {
      model.cycle(now, in);
      bus(ack, rdata);
      monitor_slips(slip_trigger);
      monitor_limits(limit_trigger);
    }

    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    now++;
  }

  void run(uint64_t cycles) {
    for (uint64_t end = now + cycles; now < end;) cycle();
  }

  void run_until(const std::function<bool()>& done, uint64_t limit, const char* what) {
    uint64_t end = now + limit;
    while (!done() && now < end) cycle();
    check("testbench", done(), strf("%s not reached in %" PRIu64 " cycles", what, limit));
  }

  // one register access, with the request dropped in the cycle after its acknowledge
  Access& access(bool write, unsigned addr, uint32_t data) {
    access_ = Access{};
    access_.active = true;
    access_.write = write;
    access_.addr = addr;
    access_.data = data;
    while (!access_.done) cycle();
    cycle();
    access_.active = false;
    last = access_;
    return last;
  }

  uint32_t read(unsigned addr, const std::string& name) {
    Access& a = access(false, addr, 0);
    if (a.timed_out) return 0;
    std::string expected;
    bool ok = model.read(addr, a.result, a.taken_at, a.ack_at, expected);
    std::string check_name = name;
    if (addr >= LAST_SLIP && addr < LAST_SLIP + 64 && !(addr & 3) &&
        model.follower(int(addr - LAST_SLIP) / 4, a.ack_at))
      check_name = "last_slip_follower";
    check(check_name, ok, strf("0x%03x reads 0x%08x, expected %s%s", addr, a.result, expected.c_str(), context.c_str()));
    return a.result;
  }

  void write(unsigned addr, uint32_t data) { access(true, addr, data); }

  bool mark_due(uint64_t n) const {
    if (!traffic.marks) return false;
    for (int p = 0; p < 4; p++)
      if ((traffic.ports >> p & 1) && traffic.next_mark[traffic.aligned ? 0 : p] == n) return true;
    return false;
  }

  // keeps a frame mark out of the cycle that meets the write, a race that interval_write judges alone
  void write_interval(uint32_t value) {
    while (mark_due(now + WRITE_CYCLE)) cycle();
    write(HIST_INTERVAL, value);
  }

  void write_limits(const int32_t values[6]) {
    for (int r = 0; r < 6; r++) write(HIST_LIMIT + 4 * r, uint32_t(values[r]));
  }

  void read_bins(unsigned first, unsigned count, const std::string& name) {
    write(HIST_BIN_ADDR, first);
    for (unsigned i = 0; i < count; i++) {
      read(HIST_BIN_DATA, name);
      read(HIST_BIN_FLAG, name);
    }
  }

  void read_registers(const std::string& name) {
    const unsigned plain[] = {HIST_INTERVAL, HIST_BIN_ADDR, HIST_BIN_FLAG, HIST_OVERRUN};
    for (unsigned addr : plain) read(addr, name);
    for (int p = 0; p < 4; p++) read(HIST_INTERVALS + 4 * p, name);
    for (int r = 0; r < 6; r++) read(HIST_LIMIT + 4 * r, name);
    for (int c = 0; c < 16; c++) read(SLIP_COUNT + 4 * c, name);
    for (int c = 0; c < 16; c++) read(LAST_SLIP + 4 * c, name);
  }

  // reset of a few cycles, with traffic stopped and the inputs at rest
  void fresh() {
    traffic = Traffic{};
    extra = nullptr;
    model.on_mark = nullptr;
    fast_allowed = false;
    run_level = 0xFFFF;
    mode_level = 0;
    run(SPACING + 10);
    rst_level = false;
    run(3);
    rst_level = true;
    run(2);
  }

  void release_reset_at(uint64_t cycle) {
    at(cycle, [this](Inputs& in) {
      rst_level = true;
      in.rst_n = true;
    });
  }

  void wait_ends(int count, uint8_t ports = 0xF, uint64_t limit = 2000000) {
    uint64_t target[4];
    for (int p = 0; p < 4; p++) target[p] = model.intervals(p) + count;
    run_until(
        [&] {
          for (int p = 0; p < 4; p++)
            if ((ports >> p & 1) && model.intervals(p) < target[p]) return false;
          return true;
        },
        limit, "interval ends");
  }

  // stop every source, let the last interval ends finish
  void settle() {
    traffic.marks = traffic.events = traffic.slips = false;
    traffic.run_drop = 0;
    extra = nullptr;
    run(SPACING + END_LAG);
  }

  void tests();

 private:
  std::unique_ptr<Vchan_history> top_;
  std::multimap<uint64_t, std::function<void(Inputs&)>> schedule_;
  Access access_;
  bool mode_flipped_[4] = {};
  std::deque<uint64_t> slip_pulses_[16];
  uint16_t held1_[16] = {};
  uint16_t held2_[4] = {};
  uint64_t rule_last_[48];
  uint64_t rule_mark_[4];

  void drive(const Inputs& in) {
    top_->rst_n = in.rst_n;
    bool valid = access_.active && !access_.done;
    top_->reg_valid = valid;
    top_->reg_write = valid && access_.write;
    top_->reg_addr = valid ? access_.addr : 0;
    top_->reg_wdata = valid ? access_.data : 0;
    top_->port_mode_10g = in.mode;
    top_->frame_mark = in.mark;
    top_->chan_run = in.run;
    for (int w = 0; w < 8; w++) {
      top_->odtu_event[w] = in.odtu[2 * w].packed() | in.odtu[2 * w + 1].packed() << 16;
      top_->opu_event[w] = in.opu[2 * w].packed() | in.opu[2 * w + 1].packed() << 16;
    }

    // held slip values, which the framers may change already in the cycle of the pulse
    uint16_t odu1 = in.rst_n ? in.odu1 : 0;
    uint8_t odu2 = in.rst_n ? in.odu2 : 0;
    top_->odu1_slip = odu1;
    top_->odu2_slip = odu2;
    for (int c = 0; c < 16; c++) {
      uint16_t now_value = held1_[c];
      if (odu1 >> c & 1) {
        held1_[c] = uint16_t(in.odu1_value[c]);
        if (rng() % 2) now_value = held1_[c];
      }
      if (c % 2 == 0) top_->odu1_slip_value[c / 2] = now_value;
      else top_->odu1_slip_value[c / 2] |= uint32_t(now_value) << 16;
    }
    top_->odu2_slip_value = 0;
    for (int p = 0; p < 4; p++) {
      uint16_t now_value = held2_[p];
      if (odu2 >> p & 1) {
        held2_[p] = uint16_t(in.odu2_value[p]);
        if (rng() % 2) now_value = held2_[p];
      }
      top_->odu2_slip_value |= uint64_t(now_value) << (16 * p);
    }
    if (!in.rst_n) {
      std::fill(std::begin(held1_), std::end(held1_), 0);
      std::fill(std::begin(held2_), std::end(held2_), 0);
    }
  }

  // the stimulus must keep the rules that otn_core guarantees
  void rules(const Inputs& in) {
    if (!in.rst_n) return;
    for (int p = 0; p < 4; p++) {
      if (!(in.mark >> p & 1)) continue;
      if (rule_mark_[p] != NEVER)
        check("testbench", now - rule_mark_[p] >= uint64_t(SPACING),
              strf("frame marks of port %d %" PRIu64 " cycles apart", p, now - rule_mark_[p]));
      rule_mark_[p] = now;
    }
    for (int c = 0; c < 16; c++)
      check("testbench", !((in.odu1 >> c & 1) && (in.mode >> port_of(c) & 1)),
            strf("odu1 slip of channel %d in 10G mode", c));
    for (int i = 0; i < 48; i++) {
      bool fired = i < 32 ? in.event(i).valid : in.slip_at(i - 32);
      if (!fired) continue;
      if (i < 32) {
        const Event& e = in.event(i);
        check("testbench", !(in.mark >> port_of(i % 16) & 1), strf("event of source %d in a frame mark cycle", i));
        check("testbench", !e.invalid || e.action == NONE, "invalid event with an action");
      }
      if (rule_last_[i] != NEVER && !fast_allowed)
        check("testbench", now - rule_last_[i] >= uint64_t(SPACING),
              strf("source %d fired %" PRIu64 " cycles after its last event", i, now - rule_last_[i]));
      rule_last_[i] = now;
    }
  }

  void bus(bool ack, uint32_t rdata) {
    if (ack) {
      if (!access_.active || access_.done) {
        check("protocol", false, "reg_ack without a request");
      } else if (!access_.taken) {
        check("protocol", false, strf("reg_ack in the cycle the request for 0x%03x was taken", access_.addr));
      } else {
        uint64_t latency = now - access_.taken_at;
        check("protocol", latency >= ACK_MIN && latency <= ACK_MAX,
              strf("reg_ack %" PRIu64 " cycles after the request for 0x%03x was taken", latency, access_.addr));
        access_.done = true;
        access_.ack_at = now;
        access_.result = rdata;
      }
      return;
    }
    if (!access_.active || access_.done) return;
    if (!access_.taken) {
      access_.taken = true;
      access_.taken_at = now;
      model.taken(access_.write, access_.addr, access_.data, now);
    } else if (now - access_.taken_at > uint64_t(ACK_TIMEOUT)) {
      check("protocol", false, strf("no reg_ack for 0x%03x", access_.addr));
      access_.done = true;
      access_.timed_out = true;
    }
  }

  void monitor_slips(uint16_t trigger) {
    for (int c = 0; c < 16; c++) {
      auto& pulses = slip_pulses_[c];
      const auto& slips = model.slips[c];
      if (trigger >> c & 1) {
        bool cause = false;
        for (auto it = slips.rbegin(); it != slips.rend() && it->cycle + SLIP_LAG >= now; ++it) cause = true;
        check("slip_trigger", cause, strf("slip_trigger of channel %d with no slip in the two cycles before", c));
        pulses.push_back(now);
        slip_pulses++;
      }
      while (!pulses.empty() && pulses.front() + 8 < now) pulses.pop_front();
      for (size_t i = slips.size(); i-- > 0 && slips[i].cycle + SLIP_LAG >= now;) {
        if (slips[i].cycle + SLIP_LAG != now) continue;
        int seen = 0;
        for (uint64_t pulse : pulses) seen += pulse >= slips[i].cycle && pulse <= now;
        bool isolated = (i == 0 || slips[i - 1].cycle + 2 < slips[i].cycle) &&
                        (i + 1 == slips.size() || slips[i + 1].cycle > slips[i].cycle + 2);
        check("slip_trigger", seen >= 1 && (!isolated || seen == 1),
              strf("slip of channel %d in cycle %" PRIu64 " gave %d trigger cycles", c, slips[i].cycle, seen));
      }
    }
  }

  void monitor_limits(uint16_t trigger) {
    for (int c = 0; c < 16; c++) {
      if (!(trigger >> c & 1)) continue;
      int p = c / 4, k = c % 4;
      End* found = nullptr;
      for (End& e : model.ends)
        if (e.port == p && e.mark <= now && now <= e.mark + END_LAG) found = &e;
      if (!found) {
        check("limit_trigger", false, strf("limit_trigger of channel %d without an interval end", c));
        continue;
      }
      bool may, must;
      model.end_state(*found, k, now, may, must);
      check("limit_trigger", may && !found->matched[k],
            strf("limit_trigger of channel %d, interval end in cycle %" PRIu64 ", net %" PRId64 " and %" PRId64
                 "%s%s",
                 c, found->mark, found->net_hi[k][0], found->net_hi[k][1], found->flag_must[k] ? ", not in run" : "",
                 found->matched[k] ? ", second pulse" : ""));
      found->matched[k] = true;
      limit_pulses++;
      lag_min = std::min(lag_min, now - found->mark);
      lag_max = std::max(lag_max, now - found->mark);
    }
    while (!model.ends.empty() && model.ends.front().mark + END_LAG <= now) {
      End& e = model.ends.front();
      for (int k = 0; k < 4; k++) {
        bool may, must;
        model.end_state(e, k, now, may, must);
        check("limit_trigger", !must || e.matched[k],
              strf("no limit_trigger of channel %d for the interval end in cycle %" PRIu64 ", net %" PRId64
                   " and %" PRId64,
                   4 * e.port + k, e.mark, e.net_hi[k][0], e.net_hi[k][1]));
        if (!may) limit_quiet_ends++;
      }
      model.ends.pop_front();
    }
  }

  void test_power_on();
  void test_first_cycle();
  void test_reset_traffic();
  void test_register_rw();
  void test_unmapped();
  void test_count_actions();
  void test_interval_length();
  void test_ring_wrap();
  void test_mark_boundary();
  void test_ports_together();
  void test_spacing_exact();
  void test_mode_10g();
  void test_not_in_run();
  void test_saturation();
  void test_bin_read();
  void test_bin_read_live();
  void test_interval_write();
  void test_limits();
  void test_slips();
  void test_overrun();
  void test_random(uint64_t cycles);
};

const unsigned REGISTERS[] = {HIST_INTERVAL, HIST_BIN_ADDR, HIST_BIN_DATA, HIST_BIN_FLAG, HIST_INTERVALS,
                              HIST_INTERVALS + 4, HIST_INTERVALS + 8, HIST_INTERVALS + 12, HIST_LIMIT,
                              HIST_LIMIT + 4, HIST_LIMIT + 8, HIST_LIMIT + 12, HIST_LIMIT + 16, HIST_LIMIT + 20,
                              HIST_OVERRUN};

bool named_register(unsigned addr) {
  if (addr & 3) return false;
  for (unsigned r : REGISTERS)
    if (r == addr) return true;
  return addr >= SLIP_COUNT;
}

// power-on reset with a read waiting, then every reset value
void Bench::test_power_on() {
  rst_level = false;
  run(4);
  uint64_t release = now + 3;
  release_reset_at(release);
  read(HIST_INTERVAL, "reset_first_cycle");
  check("reset_first_cycle", last.taken_at == release,
        strf("read taken in cycle %" PRIu64 ", reset ended in cycle %" PRIu64, last.taken_at, release));
  read_registers("reset_values");
  read(HIST_BIN_DATA, "reset_values");
  read_bins(0, 512, "reset_values");
  read(HIST_BIN_ADDR, "reset_values");
}

// every register read in the first cycle after a reset in mid-traffic
void Bench::test_first_cycle() {
  fresh();
  traffic.marks = traffic.events = traffic.slips = true;
  traffic.mark_min = 80;
  traffic.mark_max = 160;
  traffic.gap_max = 200;
  traffic.slip_max = 300;
  traffic.run_drop = 0.002;
  traffic.start(now, rng);
  const int32_t limits[6] = {-3, 5, -2, 2, -1, 1};

  for (unsigned addr : REGISTERS) {
    write_interval(1);
    write_limits(limits);
    write(HIST_BIN_ADDR, 131);
    read(HIST_BIN_DATA, "reset_first_cycle");
    run(400);
    rst_level = false;
    uint64_t release = now + 1 + rng() % 4;
    release_reset_at(release);
    read(addr, "reset_first_cycle");
    check("reset_first_cycle", last.taken_at == release,
          strf("read of 0x%03x taken in cycle %" PRIu64 ", reset ended in cycle %" PRIu64, addr, last.taken_at,
               release));
  }
  for (int c = 0; c < 16; c += 5) {
    run(400);
    rst_level = false;
    uint64_t release = now + 2;
    release_reset_at(release);
    read(c % 2 ? LAST_SLIP + 4 * c : SLIP_COUNT + 4 * c, "reset_first_cycle");
  }

  // a write waiting through the reset acts on marks one and two cycles after it, events of the first cycle count
  settle();
  for (int round = 0; round < 2; round++) {
    write(HIST_INTERVAL, 7);
    rst_level = false;
    run(2);
    uint64_t release = now + 2;
    release_reset_at(release);
    at(release, [](Inputs& in) {
      in.mark = 0x2;
      for (int c = 0; c < 16; c++) {
        if (port_of(c) != 1) {
          in.odtu[c] = action_event(c % 3 == 0 ? POS2 : NEG);
          in.opu[c] = action_event(c % 2 == 0 ? POS : NEG);
        }
        in.slip1(c, 0x100 * c + 7 - 4096);
      }
      in.slip2(1, -77);
      in.slip2(3, 4321);
      in.run &= ~(1u << 9);
    });
    at(release + 1, [](Inputs& in) { in.mark = 0x1; });
    at(release + 2, [](Inputs& in) { in.mark = 0xC; });
    write(HIST_INTERVAL, round == 0 ? 1 : 0);
    check("reset_first_cycle", last.taken_at == release, "write waiting through the reset not taken at once");
    run(SPACING);
    at(now, [](Inputs& in) { in.mark = 0xF; });
    run(SPACING + END_LAG);
    for (int p = 0; p < 4; p++) read(HIST_INTERVALS + 4 * p, "reset_first_cycle");
    read_bins(0, 32, "reset_first_cycle");
    read_bins(288, 32, "reset_first_cycle");
    for (int c = 0; c < 16; c++) read(SLIP_COUNT + 4 * c, "reset_first_cycle");
    for (int c = 0; c < 16; c++) read(LAST_SLIP + 4 * c, "reset_first_cycle");
  }
}

// resets in mid-traffic clear every counter, bin and accumulator
void Bench::test_reset_traffic() {
  for (int round = 0; round < 6; round++) {
    fresh();
    traffic.marks = traffic.events = traffic.slips = true;
    traffic.mark_min = 80;
    traffic.mark_max = 120;
    traffic.gap_max = 100;
    traffic.slip_max = 400;
    traffic.weights[POS2] = 3;
    traffic.run_drop = 0.001;
    traffic.start(now, rng);
    write_interval(round < 3 ? 1 : 40);
    const int32_t limits[6] = {1, 2, -1, 0, 3, 4};
    write_limits(limits);
    run(round < 3 ? 3000 : 3000 + rng() % 2000);
    write(HIST_BIN_ADDR, 5);
    read(HIST_BIN_DATA, "reset_clears");
    if (round == 1) {
      fast_allowed = true;
      for (int i = 0; i < 10; i++) at(now + i + 1, [i](Inputs& in) { in.slip1(3, i - 5); });
      run(20);
      fast_allowed = false;
    }

    // reset with a write of HIST_INTERVAL waiting, so intervals end at once after it
    rst_level = false;
    uint64_t release = now + 1 + rng() % 5;
    while (mark_due(release + WRITE_CYCLE)) release++;
    release_reset_at(release);
    if (round % 2 == 0) {
      write(HIST_INTERVAL, 1);
    } else {
      read(HIST_BIN_DATA, "reset_clears");
    }
    check("reset_first_cycle", last.taken_at == release, "access waiting through the reset not taken at once");
    read_bins(0, 512, "reset_clears");
    read_registers("reset_clears");
  }

  // a reset after the request was taken and before its acknowledge
  for (int round = 0; round < 8; round++) {
    fresh();
    write(HIST_BIN_ADDR, 17);
    uint64_t start = now;
    uint64_t assert_at = start + 1 + round % 2;
    at(assert_at, [this](Inputs& in) {
      rst_level = false;
      in.rst_n = false;
    });
    release_reset_at(assert_at + 1 + round % 3);
    if (round < 4)
      write(round % 2 ? HIST_INTERVAL : HIST_BIN_ADDR, 0x23);
    else
      read(round % 2 ? HIST_BIN_DATA : HIST_INTERVAL, "reset_clears");
    check("reset_first_cycle", last.taken_at == assert_at + 1 + round % 3, "access cut by a reset not taken again");
    read(HIST_BIN_ADDR, "reset_clears");
    read(HIST_INTERVAL, "reset_clears");
  }
}

void Bench::test_register_rw() {
  fresh();
  const uint32_t patterns[] = {0xFFFFFFFF, 0x12345678, 0x00000000, 0x0001FFFF, 0x00010000, 0xFFFE5555, 0x0000FFFF,
                               0xA5A5A5A5, 0x5A5A5A5A, 0x0000FFFE};
  for (uint32_t pattern : patterns) {
    write(HIST_INTERVAL, pattern);
    read(HIST_INTERVAL, "register_rw");
    write(HIST_BIN_ADDR, pattern);
    read(HIST_BIN_ADDR, "register_rw");
    for (int r = 0; r < 6; r++) {
      write(HIST_LIMIT + 4 * r, pattern ^ (0x1111u * r));
      read(HIST_LIMIT + 4 * r, "register_rw");
    }
  }
  for (int r = 0; r < 6; r++) {
    write(HIST_LIMIT + 4 * r, uint32_t(LIMIT_RESET[r]));
    read(HIST_LIMIT + 4 * r, "register_rw");
  }

  // read-only registers ignore writes
  write(HIST_INTERVAL, INTERVAL_RESET);
  write(HIST_BIN_ADDR, 300);
  read(HIST_BIN_DATA, "register_rw");
  for (unsigned addr : {HIST_BIN_DATA, HIST_BIN_FLAG, HIST_INTERVALS, HIST_INTERVALS + 12, LAST_SLIP, LAST_SLIP + 60})
    write(addr, 0xFFFFFFFF);
  read(HIST_BIN_ADDR, "register_rw");
  read(HIST_BIN_FLAG, "register_rw");
  read_registers("register_rw");
}

void Bench::test_unmapped() {
  fresh();
  traffic.marks = traffic.events = true;
  traffic.weights[NONE] = 0;
  traffic.gap_max = 90;
  traffic.start(now, rng);
  write_interval(1);
  run(2000);
  settle();
  for (int c = 0; c < 16; c++)
    at(now + 1 + c, [c](Inputs& in) { in.slip1(c, 0x111 * c - 8192); });
  run(40);
  const int32_t limits[6] = {-7, 9, -5, 6, -4, 3};
  write_limits(limits);
  write(HIST_INTERVAL, 0x1234);

  // every address that names no register, read and then written
  for (unsigned addr = 0x320; addr < 0x400; addr++) {
    if (named_register(addr)) continue;
    write(HIST_BIN_ADDR, (addr & 0xFF) + 3);
    read(addr, "unmapped");
    read(HIST_BIN_ADDR, "unmapped");
  }
  for (unsigned addr = 0x320; addr < 0x400; addr++) {
    if (named_register(addr)) continue;
    write(addr, 0xFFFFFFFF);
  }
  read_registers("unmapped");
  read(HIST_BIN_DATA, "unmapped");
  read(HIST_BIN_FLAG, "unmapped");
}

// stuff bytes by action at both levels, on every channel
void Bench::test_count_actions() {
  fresh();
  write(HIST_INTERVAL, 6);
  traffic.marks = traffic.events = true;
  traffic.aligned = true;
  traffic.mark_min = traffic.mark_max = 90;
  traffic.gap_min = traffic.gap_max = 90;
  traffic.start(now, rng);
  wait_ends(5);
  settle();
  read_bins(0, 512, "count_actions");

  // one action at a time
  for (int action = NONE; action <= POS2; action++) {
    traffic.marks = traffic.events = true;
    traffic.weights[0] = traffic.weights[1] = traffic.weights[2] = traffic.weights[3] = 0;
    traffic.weights[action] = 1;
    write(HIST_INTERVAL, 2);
    traffic.start(now, rng);
    wait_ends(1);
    settle();
    for (int p = 0; p < 4; p++) read(HIST_INTERVALS + 4 * p, "count_actions");
    read_bins(0, 512, "count_actions");
  }
}

void Bench::test_interval_length() {
  fresh();
  traffic.marks = traffic.events = true;
  traffic.mark_min = 80;
  traffic.mark_max = 200;
  traffic.gap_max = 150;
  traffic.start(now, rng);
  for (uint32_t length : {3u, 0u, 1u, 5u, 2u}) {
    write_interval(length);
    for (int i = 0; i < 120; i++) {
      read(HIST_INTERVALS + 4 * (rng() % 4), "interval_length");
      run(rng() % 40);
    }
  }
  settle();
  for (int p = 0; p < 4; p++) read(HIST_INTERVALS + 4 * p, "interval_length");
  read_bins(0, 512, "interval_length");
}

void Bench::test_ring_wrap() {
  fresh();
  write(HIST_INTERVAL, 4);
  traffic.marks = traffic.events = true;
  traffic.mark_min = 80;
  traffic.mark_max = 110;
  traffic.gap_max = 100;
  traffic.run_drop = 0.0005;
  traffic.start(now, rng);
  wait_ends(21);
  settle();
  for (int p = 0; p < 4; p++) {
    uint32_t value = read(HIST_INTERVALS + 4 * p, "ring_wrap");
    check("ring_wrap", (value & 0xFFFF) >= 21, strf("port %d reads 0x%08x after 21 intervals", p, value));
  }
  read_bins(0, 512, "ring_wrap");
}

// events one cycle before and one cycle after the mark that ends an interval
void Bench::test_mark_boundary() {
  for (uint32_t length : {1u, 2u}) {
    fresh();
    write(HIST_INTERVAL, length);
    uint64_t first = now + 100;
    const int count = 24;
    for (int k = 0; k < count; k++) {
      uint64_t mark = first + 100 * uint64_t(k);
      at(mark, [](Inputs& in) { in.mark = 0xF; });
      at(mark - 1, [k](Inputs& in) {
        for (int i = 0; i < 32; i++)
          if ((i + k) % 2 == 0) in.event(i) = action_event(i < 16 ? POS2 : POS);
        in.run &= ~(1u << (k % 16));
      });
      at(mark + 1, [k](Inputs& in) {
        for (int i = 0; i < 32; i++)
          if ((i + k) % 2 == 1) in.event(i) = action_event(NEG);
        in.run &= ~(1u << ((k + 7) % 16));
      });
    }
    run(100 * count + 100 + END_LAG);
    read_bins(0, 512, "mark_boundary");
  }
}

void Bench::test_ports_together() {
  fresh();
  write(HIST_INTERVAL, 1);
  const int32_t limits[6] = {0, 1, -1, 0, -1, 1};
  write_limits(limits);
  traffic.marks = traffic.events = traffic.slips = true;
  traffic.aligned = true;
  traffic.mark_min = 80;
  traffic.mark_max = 100;
  traffic.gap_min = 80;
  traffic.gap_max = 100;
  traffic.slip_max = 200;
  traffic.run_drop = 0.0003;
  traffic.start(now, rng);
  for (int i = 0; i < 400; i++) read(HIST_INTERVALS + 4 * (i % 4), "ports_together");
  settle();
  read_bins(0, 512, "ports_together");
}

// every source at the smallest spacing at once, with the host reading all the time
void Bench::test_spacing_exact() {
  for (int phase : {40, 1, 79}) {
    fresh();
    write(HIST_INTERVAL, phase == 40 ? 1 : 3);
    const int32_t limits[6] = {0, 2, -1, 1, -1, 1};
    write_limits(limits);
    uint64_t first = now + 20;
    traffic.marks = traffic.events = traffic.slips = true;
    traffic.aligned = true;
    traffic.next_mark[0] = first;
    for (int i = 0; i < 52; i++) traffic.next_event[i] = first + (i < 32 ? phase : 20);
    traffic.slip_ports = phase == 40 ? 0 : 0xF;
    traffic.weights[NONE] = 0;
    for (int i = 0; i < 600; i++) {
      switch (rng() % 4) {
        case 0: read(SLIP_COUNT + 4 * (rng() % 16), "spacing_exact"); break;
        case 1: read(HIST_INTERVALS + 4 * (rng() % 4), "spacing_exact"); break;
        default:
          if (rng() % 8 == 0) write(HIST_BIN_ADDR, rng() % 512);
          read(HIST_BIN_DATA, "spacing_exact");
          read(HIST_BIN_FLAG, "spacing_exact");
      }
    }
    settle();
    read(HIST_OVERRUN, "spacing_exact");
    read_bins(0, 512, "spacing_exact");
    for (int c = 0; c < 16; c++) read(SLIP_COUNT + 4 * c, "spacing_exact");
    read(HIST_OVERRUN, "spacing_exact");
  }
}

// only channel 4p keeps history in 10G mode, at its server level
void Bench::test_mode_10g() {
  for (uint8_t mode : {uint8_t(0x5), uint8_t(0xA), uint8_t(0xF)}) {
    fresh();
    mode_level = mode;
    run(10);
    write(HIST_INTERVAL, 2);
    const int32_t limits[6] = {100, 200, -65535, 65535, -1, 1};
    write_limits(limits);
    traffic.marks = traffic.events = true;
    traffic.mark_min = 80;
    traffic.mark_max = 150;
    traffic.gap_max = 200;
    traffic.run_drop = 0.0003;
    traffic.start(now, rng);
    wait_ends(12);
    for (int p = 0; p < 4; p++) read(HIST_INTERVALS + 4 * p, "mode_10g");
    const int32_t other[6] = {-65535, 65535, 0, 1, 0, 0};
    write_limits(other);
    wait_ends(6);

    // change of mode with no events in the interval under way
    traffic.events = false;
    wait_ends(2);
    traffic.marks = false;
    run(100);
    mode_level ^= 0xF;
    run(10);
    traffic.marks = true;
    traffic.start(now, rng);
    traffic.events = false;
    wait_ends(1);
    traffic.events = true;
    wait_ends(6);
    settle();
    read_bins(0, 512, "mode_10g");
  }
}

void Bench::test_not_in_run() {
  fresh();
  write(HIST_INTERVAL, 3);
  const int32_t limits[6] = {0, -1, 0, -1, 0, -1};
  write_limits(limits);
  uint64_t first = now + 100;
  const int count = 36;
  for (int k = 0; k < count; k++) {
    uint64_t mark = first + 100 * uint64_t(k);
    at(mark, [](Inputs& in) { in.mark = 0xF; });
    if (k % 3 == 2) {
      int e = k / 3;
      at(mark - 1, [e](Inputs& in) { in.run &= ~(1u << ((e + 4) % 16)); });
      at(mark, [e](Inputs& in) { in.run &= ~(1u << ((e + 12) % 16)); });
      at(mark + 1, [e](Inputs& in) { in.run &= ~(1u << ((e + 8) % 16)); });
    }
    if (k % 3 == 1) at(mark + 50, [k](Inputs& in) { in.run &= ~(1u << (k % 16)); });
  }
  traffic.events = true;
  traffic.gap_max = 120;
  traffic.start(now, rng);
  extra = [](uint64_t, Inputs& in) {
    if (in.mark)
      for (int i = 0; i < 32; i++) in.event(i) = Event{};
  };
  run(100 * count + 100);
  settle();
  read_bins(0, 512, "not_in_run");
}

// counts stop at 65535 and restart from zero in the next interval
void Bench::test_saturation() {
  fresh();
  const int frames = 32769;
  write(HIST_INTERVAL, frames);
  const int32_t limits[6] = {-65535, 65535, -65535, 65534, -65535, 65535};
  write_limits(limits);
  uint64_t first = now + 20;
  uint64_t frame = 0;
  extra = [&, first](uint64_t n, Inputs& in) {
    if (n < first || (n - first) % SPACING != 0 || frame >= uint64_t(frames) + 4) return;
    in.mark = 0xF;
    frame++;
  };
  auto events = [&, first](uint64_t n, Inputs& in) {
    if (n < first + 40 || (n - first - 40) % SPACING != 0) return;
    uint64_t k = (n - first - 40) / SPACING;
    if (k >= uint64_t(frames) + 3) return;
    for (int c = 0; c < 16; c++) {
      in.odtu[c] = action_event(k < uint64_t(c) ? NONE : POS2);
      in.opu[c] = action_event(c % 2 ? (k % 4 == 3 ? NEG : POS) : POS2);
    }
  };
  auto marks = extra;
  extra = [marks, events](uint64_t n, Inputs& in) {
    marks(n, in);
    events(n, in);
  };
  run_until([&] { return model.intervals(0) >= 1; }, uint64_t(frames + 10) * SPACING, "saturating interval");
  write(HIST_INTERVAL, 1);
  run(6 * SPACING);
  extra = nullptr;
  run(SPACING + END_LAG);
  read_bins(0, 512, "saturation");
  check("testbench", model.intervals(0) >= 3, "saturating interval not followed by short ones");
}

// shadow, address increment modulo 512 and the flag's bin address
void Bench::test_bin_read() {
  fresh();
  write(HIST_INTERVAL, 1);
  traffic.marks = traffic.events = true;
  traffic.mark_min = 80;
  traffic.mark_max = 120;
  traffic.gap_max = 120;
  traffic.run_drop = 0.001;
  traffic.run_hold = 40;
  traffic.start(now, rng);
  wait_ends(20);
  settle();

  write(HIST_BIN_ADDR, 510);
  for (int i = 0; i < 3; i++) {
    read(HIST_BIN_DATA, "bin_read");
    read(HIST_BIN_FLAG, "bin_read");
    read(HIST_BIN_FLAG, "bin_read");
  }
  read(HIST_BIN_ADDR, "bin_read");
  write(HIST_BIN_ADDR, 77);
  read(HIST_BIN_FLAG, "bin_read");
  read(HIST_INTERVAL, "bin_read");
  read(HIST_BIN_FLAG, "bin_read");
  read(HIST_BIN_DATA, "bin_read");
  read(HIST_BIN_ADDR, "bin_read");

  // the whole ring twice round, with only data reads
  write(HIST_BIN_ADDR, 0);
  for (int i = 0; i < 1024 + 5; i++) {
    read(HIST_BIN_DATA, "bin_read");
    if (i % 97 == 0) read(HIST_BIN_FLAG, "bin_read");
  }
  read(HIST_BIN_ADDR, "bin_read");
  for (int i = 0; i < 200; i++) {
    write(HIST_BIN_ADDR, rng() % 1024);
    read(HIST_BIN_DATA, "bin_read");
    read(HIST_BIN_FLAG, "bin_read");
  }
}

// reads of the bin that the next interval end writes, placed around the mark
void Bench::test_bin_read_live() {
  fresh();
  write(HIST_INTERVAL, 1);
  traffic.marks = traffic.events = true;
  traffic.ports = 0xF;
  traffic.mark_min = 80;
  traffic.mark_max = 80;
  traffic.gap_min = 80;
  traffic.gap_max = 85;
  traffic.weights[NONE] = 0;
  traffic.run_drop = 0.006;
  traffic.start(now, rng);
  for (int i = 0; i < 1500; i++) {
    int p = int(rng() % 4);
    int c = 4 * p + int(rng() % 4);
    int level = int(rng() % 2);
    if (traffic.next_mark[p] < now + 16) run(24);
    uint64_t mark = traffic.next_mark[p];
    unsigned index = unsigned(model.intervals(p) + (rng() % 3 == 0 ? 15 : 0)) & 15;
    uint64_t target = mark - 12 + rng() % 48;
    if (target > now) run(target - now);
    unsigned bin = unsigned(c) * 32 + unsigned(level) * 16 + index;
    write(HIST_BIN_ADDR, bin);
    if (rng() % 4 == 0) read(HIST_INTERVALS + 4 * p, "bin_read_live");
    read(HIST_BIN_DATA, "bin_read_live");
    read(HIST_BIN_FLAG, "bin_read_live");
    if (rng() % 4 == 0) read(HIST_INTERVALS + 4 * p, "bin_read_live");
  }
  settle();
  read_bins(0, 512, "bin_read_live");
}

// a new interval length acts on the interval under way
void Bench::test_interval_write() {
  fresh();
  auto mark_port0 = [this](uint64_t when) { at(when, [](Inputs& in) { in.mark |= 1; }); };
  auto marks = [&](int count) {
    for (int i = 0; i < count; i++) mark_port0(now + 100 * uint64_t(i) + 10);
    run(100 * uint64_t(count) + 10);
  };

  // shorter than the frames already counted, then longer, then zero
  write(HIST_INTERVAL, 10);
  marks(5);
  read(HIST_INTERVALS, "interval_write");
  write(HIST_INTERVAL, 3);
  marks(1);
  read(HIST_INTERVALS, "interval_write");
  write(HIST_INTERVAL, 6);
  marks(2);
  write(HIST_INTERVAL, 4);
  marks(1);
  read(HIST_INTERVALS, "interval_write");
  marks(1);
  read(HIST_INTERVALS, "interval_write");
  write(HIST_INTERVAL, 9);
  marks(3);
  write(HIST_INTERVAL, 0);
  marks(1);
  read(HIST_INTERVALS, "interval_write");
  marks(1);
  read(HIST_INTERVALS, "interval_write");

  run(END_LAG);
  read_bins(0, 32, "interval_write");

  // the mark that meets the write in its cycle uses the new length
  for (int offset = -2; offset <= 3; offset++)
    for (int round = 0; round < 2; round++) {
      fresh();
      write(HIST_INTERVAL, 5);
      marks(3);
      uint64_t start = now;
      mark_port0(start + WRITE_CYCLE + uint64_t(offset));
      write(HIST_INTERVAL, round ? 4 : 1);
      context = strf(" (mark %d cycles after the write cycle, length 5 to %d after 3 frames)", offset, round ? 4 : 1);
      run(100);
      read(HIST_INTERVALS, "interval_write");
      marks(1);
      read(HIST_INTERVALS, "interval_write");
      context.clear();
    }
}

// limits near the nets of short intervals, rewritten at random moments
void Bench::test_limits() {
  long pulses = limit_pulses, quiet = limit_quiet_ends;
  for (int round = 0; round < 2; round++) {
    fresh();
    if (round == 1) mode_level = 0x6;
    run(5);
    write(HIST_INTERVAL, 2);
    traffic.marks = traffic.events = true;
    traffic.mark_min = 80;
    traffic.mark_max = 130;
    traffic.gap_max = 110;
    traffic.run_drop = 0.0002;
    traffic.start(now, rng);
    for (int i = 0; i < 150; i++) {
      int r = int(rng() % 6);
      int32_t value = int32_t(rng() % 13) - 5;
      if (rng() % 20 == 0) value = rng() % 2 ? 65535 : -65536;
      write(HIST_LIMIT + 4 * r, uint32_t(value) | (rng() % 2 ? 0xFFFE0000u : 0));
      read(HIST_LIMIT + 4 * r, "register_rw");
      run(rng() % 400);
    }
    settle();
  }
  check("testbench", limit_pulses - pulses > 100 && limit_quiet_ends - quiet > 100,
        strf("%ld limit triggers and %ld quiet ends", limit_pulses - pulses, limit_quiet_ends - quiet));
}

void Bench::test_slips() {
  fresh();
  traffic.slips = true;
  traffic.slip_min = 80;
  traffic.slip_max = 300;
  traffic.start(now, rng);
  for (int i = 0; i < 3000; i++) {
    int c = int(rng() % 16);
    switch (rng() % 6) {
      case 0: write(SLIP_COUNT + 4 * c, uint32_t(rng())); break;
      case 1:
      case 2: read(LAST_SLIP + 4 * c, "last_slip"); break;
      default: read(SLIP_COUNT + 4 * c, "slip_count");
    }
    run(rng() % 20);
  }
  settle();
  for (int c = 0; c < 16; c++) {
    read(SLIP_COUNT + 4 * c, "slip_count");
    read(LAST_SLIP + 4 * c, "last_slip");
  }

  // a slip two cycles before to two cycles after the clear takes effect
  for (int offset = -2; offset <= 2; offset++)
    for (int c = 0; c < 16; c++) {
      at(now + 1, [c](Inputs& in) { in.slip1(c, c - 16); });
      run(SPACING + 1);
      uint64_t start = now;
      at(start + WRITE_CYCLE + uint64_t(offset), [c, offset](Inputs& in) {
        if (c & 1) in.slip2(int(port_of(c)), 0x40 * (offset + 2) + c);
        else in.slip1(c, 0x40 * (offset + 2) + c);
      });
      write(SLIP_COUNT + 4 * c, uint32_t(rng()));
      check("testbench", last.taken_at == start, "clear not taken at once");
      run(SPACING);
      read(SLIP_COUNT + 4 * c, "slip_clear_race");
      read(LAST_SLIP + 4 * c, "slip_clear_race");
    }

  // fan-out of odu2 slips by mode, both levels in one cycle, the level bit and the value range
  fresh();
  mode_level = 0x4;
  run(10);
  at(now + 1, [](Inputs& in) {
    in.slip2(0, -8192);
    in.slip1(1, 55);
    in.slip2(2, 8191);
  });
  at(now + 100, [](Inputs& in) {
    in.slip1(0, 8191);
    in.slip1(2, -1);
  });
  at(now + 200, [](Inputs& in) { in.slip2(2, -300); });
  run(300);
  for (int c = 0; c < 12; c++) {
    read(SLIP_COUNT + 4 * c, "slip_count");
    read(LAST_SLIP + 4 * c, "last_slip");
  }

  // followers of a port that went to 10G mode after an odu2 slip
  at(now + 1, [](Inputs& in) { in.slip2(1, 1234); });
  run(100);
  mode_level = 0x6;
  run(10);
  at(now + 1, [](Inputs& in) { in.slip2(1, -4321); });
  run(100);
  for (int c = 4; c < 8; c++) {
    read(SLIP_COUNT + 4 * c, "slip_count");
    read(LAST_SLIP + 4 * c, "last_slip");
  }
}

// a source faster than the spacing loses events only with HIST_OVERRUN counting
void Bench::test_overrun() {
  fresh();
  write(HIST_INTERVAL, 60000);
  traffic.marks = traffic.events = traffic.slips = true;
  traffic.mark_min = 80;
  traffic.mark_max = 100;
  traffic.gap_max = 120;
  traffic.slip_max = 300;
  traffic.sources = ~((1u << 5) | (1u << (16 + 9)));
  traffic.slip_channels = uint16_t(~(1u << 12));
  traffic.slip_ports = uint8_t(~(1u << 3));
  traffic.start(now, rng);
  run(1000);
  traffic.marks = false;
  run(10);

  // one burst per source kind, each counted alone
  uint32_t overruns[3];
  fast_allowed = true;
  for (int burst = 0; burst < 3; burst++) {
    uint64_t first = now + SPACING;
    for (int i = 0; i < 40 && burst == 0; i++)
      at(first + uint64_t(i), [](Inputs& in) { in.odtu[5] = action_event(POS2); });
    for (int i = 0; i < 20 && burst == 1; i++)
      at(first + 8 * uint64_t(i), [](Inputs& in) { in.opu[9] = action_event(NEG); });
    for (int i = 0; i < 30 && burst == 2; i++)
      at(first + 2 * uint64_t(i), [i](Inputs& in) { in.slip1(12, i); });
    run(SPACING + 400);
    overruns[burst] = read(HIST_OVERRUN, "overrun");
    check("overrun", overruns[burst] >= 1, strf("HIST_OVERRUN reads 0 after burst %d", burst));
    write(HIST_OVERRUN, uint32_t(rng()));
    read(HIST_OVERRUN, "overrun");
  }
  fast_allowed = false;
  uint32_t slip_count = read(SLIP_COUNT + 48, "overrun");
  read(LAST_SLIP + 48, "overrun");

  write(HIST_INTERVAL, 1);
  traffic.marks = true;
  traffic.start(now, rng);
  wait_ends(1);
  settle();
  uint32_t server = 0, opu1 = 0;
  write(HIST_BIN_ADDR, 0);
  for (unsigned bin = 0; bin < 512; bin++) {
    uint32_t value = read(HIST_BIN_DATA, "overrun");
    read(HIST_BIN_FLAG, "overrun");
    if (bin == 5 * 32) server = value;
    if (bin == 9 * 32 + 16) opu1 = value;
  }

  // one count per visit that found a loss: at least the losses over the most one
  // visit can find, at most one per visit that the burst reaches
  int64_t lost[3] = {(80 - int64_t(server & 0xFFFF)) / 2, 20 - int64_t(opu1 >> 16), 30 - int64_t(slip_count)};
  const char* what[3] = {"server events of channel 5", "OPU1 events of channel 9", "slips of channel 12"};
  const int64_t per_visit[3] = {48, 6, 96};
  const int64_t visits[3] = {40 / 48 + 2, 153 / 48 + 2, 59 / 192 + 2};
  for (int burst = 0; burst < 3; burst++) {
    int64_t least = (lost[burst] + per_visit[burst] - 1) / per_visit[burst];
    check("testbench", lost[burst] > 0, strf("no %s lost", what[burst]));
    check("overrun_count", int64_t(overruns[burst]) >= least && int64_t(overruns[burst]) <= visits[burst],
          strf("%" PRId64 " %s lost, HIST_OVERRUN counted %u, expected %" PRId64 " to %" PRId64, lost[burst],
               what[burst], overruns[burst], least, visits[burst]));
  }
  read_registers("overrun");
}

// long run against the model with every kind of request
void Bench::test_random(uint64_t cycles) {
  fresh();
  traffic.marks = traffic.events = traffic.slips = true;
  traffic.mark_min = 80;
  traffic.mark_max = 400;
  traffic.gap_min = 80;
  traffic.gap_max = 500;
  traffic.slip_min = 80;
  traffic.slip_max = 6000;
  traffic.run_drop = 0.0002;
  traffic.run_hold = 200;
  traffic.start(now, rng);
  std::fill(std::begin(mode_flipped_), std::end(mode_flipped_), false);
  model.on_mark = [this](int p, uint64_t n, bool ended) {
    if (!ended) return;
    if (traffic.quiet[p] && mode_flipped_[p]) {
      traffic.quiet[p] = false;
      mode_flipped_[p] = false;
    } else if (!traffic.quiet[p] && rng() % 12 == 0) {
      traffic.quiet[p] = true;
      at(n + 70, [this, p](Inputs& in) {
        mode_level ^= uint8_t(1 << p);
        in.mode = mode_level;
        in.odu1 &= uint16_t(~(0xFu << (4 * p)));
        mode_flipped_[p] = true;
      });
    }
  };
  write_interval(2);
  uint64_t end = now + cycles;
  int resets = 0;
  while (now < end) {
    unsigned choice = unsigned(rng() % 100);
    int c = int(rng() % 16);
    int p = int(rng() % 4);
    if (choice < 30) {
      if (rng() % 3 == 0) {
        unsigned next = unsigned(model.intervals(p) + 15) & 15;
        write(HIST_BIN_ADDR, unsigned(4 * p + rng() % 4) * 32 + unsigned(rng() % 2) * 16 + next);
      }
      read(HIST_BIN_DATA, "random");
      read(HIST_BIN_FLAG, "random");
    } else if (choice < 40) {
      read(HIST_INTERVALS + 4 * p, "random");
    } else if (choice < 50) {
      read(SLIP_COUNT + 4 * c, "random");
    } else if (choice < 56) {
      read(LAST_SLIP + 4 * c, "random");
    } else if (choice < 60) {
      read(HIST_OVERRUN, "random");
    } else if (choice < 65) {
      int r = int(rng() % 6);
      int32_t value = int32_t(rng() % 17) - 6;
      write(HIST_LIMIT + 4 * r, uint32_t(value));
    } else if (choice < 68) {
      read(HIST_LIMIT + 4 * (rng() % 6), "random");
    } else if (choice < 72) {
      uint32_t length = uint32_t(rng() % 5);
      if (rng() % 10 == 0) length = 8 + uint32_t(rng() % 20);
      write_interval(length | (uint32_t(rng()) << 16));
    } else if (choice < 75) {
      read(rng() % 2 ? HIST_INTERVAL : HIST_BIN_ADDR, "random");
    } else if (choice < 79) {
      write(HIST_BIN_ADDR, uint32_t(rng()));
    } else if (choice < 83) {
      write(SLIP_COUNT + 4 * c, uint32_t(rng()));
    } else if (choice < 84) {
      write(HIST_OVERRUN, uint32_t(rng()));
    } else if (choice < 87) {
      unsigned addr = 0x320 + unsigned(rng() % 0xE0);
      if (named_register(addr)) addr |= 1 + unsigned(rng() % 3);
      if (rng() % 2) write(addr, uint32_t(rng()));
      else read(addr, "random");
    } else if (choice < 88 && resets < 4 && now > end / 4) {
      resets++;
      rst_level = false;
      release_reset_at(now + 1 + rng() % 6);
      read(HIST_INTERVALS + 4 * p, "random");
      write_interval(1 + rng() % 3);
    } else {
      run(rng() % 60);
    }
  }
  settle();
  model.on_mark = nullptr;
  read_bins(0, 512, "random");
  read_registers("random");
}

void Bench::tests() {
  test_power_on();
  test_first_cycle();
  test_reset_traffic();
  test_register_rw();
  test_unmapped();
  test_count_actions();
  test_interval_length();
  test_ring_wrap();
  test_mark_boundary();
  test_ports_together();
  test_spacing_exact();
  test_mode_10g();
  test_not_in_run();
  test_bin_read();
  test_bin_read_live();
  test_interval_write();
  test_limits();
  test_slips();
  test_overrun();
  test_saturation();
  test_random(1500000);
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "--seed=", 7)) seed = std::strtoull(argv[i] + 7, nullptr, 0);
    if (!std::strncmp(argv[i], "--stop-on=", 10)) {
      std::stringstream names(argv[i] + 10);
      for (std::string name; std::getline(names, name, ',');) stop_on.insert(name);
    }
  }

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(int(seed));
  context->commandArgs(argc, argv);
  {
    Bench bench(context.get(), seed);
    try {
      bench.tests();
    } catch (const Stopped&) {
      std::printf("note: stopped once every check of --stop-on had failed\n");
    }
    std::printf("note: %" PRIu64 " cycles, %" PRIu64 " interval ends, %ld limit and %ld slip trigger cycles\n",
                bench.now, bench.model.ends_total, bench.limit_pulses, bench.slip_pulses);
    if (bench.limit_pulses)
      std::printf("note: limit triggers %" PRIu64 " to %" PRIu64 " cycles after their mark\n", bench.lag_min,
                  bench.lag_max);
  }

  for (const char* name : CHECKS) {
    const Tally& t = tally[name];
    if (t.failed) continue;
    if (t.passed == 0) {
      std::printf("FAIL %s: never checked\n", name);
      failures++;
    } else {
      std::printf("PASS %s: %ld comparisons\n", name, t.passed);
    }
  }
  for (const auto& entry : tally) {
    bool known = false;
    for (const char* name : CHECKS) known |= entry.first == name;
    if (!known) {
      std::printf("FAIL testbench: unknown check %s\n", entry.first.c_str());
      failures++;
    }
  }
  if (failures) std::printf("FAIL chan_history: %ld failures\n", failures);
  else std::printf("PASS chan_history\n");
  return failures ? 1 : 0;
}
