#include "tb_history.h"

#include <algorithm>
#include <cstdlib>
#include <memory>
#include <stdexcept>

#include "tb_report.h"

namespace tb {

namespace {

constexpr uint32_t kRegHistInterval = 0x320;
constexpr uint32_t kRegHistBinAddr = 0x324;
constexpr uint32_t kRegHistBinData = 0x328;
constexpr uint32_t kRegHistBinFlag = 0x32C;
constexpr uint32_t kRegHistIntervals = 0x330;
constexpr uint32_t kRegHistLimits = 0x340;  // ODTU12, OPU1 and OPU2 low and high
constexpr uint32_t kRegHistOverrun = 0x358;
constexpr uint32_t kRegSlipCount = 0x380;
constexpr uint32_t kRegLastSlip = 0x3C0;

constexpr uint32_t kIntervalReset = 10000;
constexpr int32_t kLimitReset[6] = {-65535, 65535, -65535, 65535, -65535, 65535};
const char* const kLimitNames[6] = {"HIST_ODTU_LOW", "HIST_ODTU_HIGH", "HIST_OPU1_LOW",
                                    "HIST_OPU1_HIGH", "HIST_OPU2_LOW", "HIST_OPU2_HIGH"};
const char* const kLevelNames[2] = {"server", "OPU1"};

constexpr uint64_t kMarkLag = 64;     // framer frame start to its frame mark
constexpr uint64_t kUpdateLag = 64;   // frame mark to the bins and HIST_INTERVALS
// The trace unit sees a frame start one cycle after the framer and takes a
// history trigger through a register, so a pulse 63 cycles after the framer's
// frame start acts 64 cycles after the trace unit's.
constexpr uint64_t kTriggerLag = 63;
constexpr uint64_t kRunSlack = 2;     // chan_buffer state to chan_run at the unit
constexpr int kBinsPerRequest = 30;   // with HIST_INTERVALS around them and a second HIST_BIN_FLAG, 63 reads
constexpr size_t kChoiceLimit = 10;
constexpr int kResetBins = 12;

HistoryCheck* history = nullptr;

uint32_t sign_extend17(int32_t value) {
  uint32_t bits = static_cast<uint32_t>(value) & 0x1FFFF;
  return bits & 0x10000 ? bits | 0xFFFE0000u : bits;
}

long long number(const std::string& text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::invalid_argument("bad number " + text);
  return value;
}

int limit_base(const std::string& level) {
  if (level == "odtu") return 0;
  if (level == "opu1") return 2;
  if (level == "opu2") return 4;
  return -1;
}

std::string describe(const char* what, int64_t interval, uint32_t positive, uint32_t negative, int flag,
                     bool counts) {
  char text[160];
  if (interval < 0)
    std::snprintf(text, sizeof text, "%s never written", what);
  else if (!counts)
    std::snprintf(text, sizeof text, "%s interval %lld, counts not predicted, flag %s", what,
                  static_cast<long long>(interval), flag == 2 ? "either" : flag ? "set" : "clear");
  else
    std::snprintf(text, sizeof text, "%s interval %lld +%u -%u flag %s", what, static_cast<long long>(interval),
                  positive, negative, flag == 2 ? "either" : flag ? "set" : "clear");
  return text;
}

}  // namespace

HistoryCheck::HistoryCheck(HistoryHooks hooks, bool used) : hooks_(std::move(hooks)), used_(used) { history = this; }

HistoryCheck::~HistoryCheck() {
  if (history == this) history = nullptr;
}

bool HistoryCheck::handles(const std::string& verb) {
  return verb == "history_interval" || verb == "history_limits" || verb == "history_check";
}

void HistoryCheck::parse(const Step& step) {
  const auto& a = step.args;
  if (step.verb == "history_interval") {
    if (a.size() != 1) throw std::invalid_argument("history_interval FRAMES");
    long long frames = number(a[0]);
    if (frames < 0 || frames > 65535) throw std::invalid_argument("history_interval is 0 to 65535 frames");
  } else if (step.verb == "history_limits") {
    if (a.empty() || a.size() % 3 != 0) throw std::invalid_argument("history_limits odtu|opu1|opu2 LOW HIGH ...");
    for (size_t i = 0; i < a.size(); i += 3) {
      if (limit_base(a[i]) < 0) throw std::invalid_argument("limit level is odtu, opu1 or opu2");
      for (size_t k = 1; k < 3; ++k) {
        long long value = number(a[i + k]);
        if (value < -65536 || value > 65535) throw std::invalid_argument("a limit is 17 bits, -65536 to 65535");
      }
    }
  } else if (step.verb == "history_check") {
    if (a.size() > 1) throw std::invalid_argument("history_check [PORTS]");
    if (a.size() == 1) parse_list(a[0], otn::kPorts);
  }
}

void HistoryCheck::begin(const Step& step) {
  pending_ = 0;
  if (!bound_) Report::get().fail("%s: no chan_history in the design, its probe did not bind", step.verb.c_str());
  if (step.verb == "history_interval") {
    interval_write(static_cast<uint32_t>(number(step.args[0])));
  } else if (step.verb == "history_limits") {
    limits_write(step.args);
  } else {
    std::vector<int> ports;
    for (int p : step.args.empty() ? parse_list("*", otn::kPorts) : parse_list(step.args[0], otn::kPorts))
      if (hooks_.active(p)) ports.push_back(p);
    history_check(ports);
  }
}

bool HistoryCheck::done(const Step& step) {
  if (pending_ > 0 || !hooks_.idle()) return false;
  if (step.verb != "history_check") return true;

  uint64_t before = bins_;
  std::array<std::vector<Timeline>, otn::kPorts> lines;
  for (int p = 0; p < otn::kPorts; ++p) lines[static_cast<size_t>(p)] = timelines(p);
  for (const BinRead& read : bin_reads_) check_bin(read, lines[(read.address >> 7) & 3]);
  bin_reads_.clear();
  uint64_t now = hooks_.cycle();
  for (int p = 0; p < otn::kPorts; ++p) {
    check_marks(p, now);
    check_triggers(p, now);
  }
  Report::get().note("history: %llu bins compared, %llu in all, %llu with counts, %llu flagged, %llu read across "
                     "their interval end, %llu not predicted",
                     static_cast<unsigned long long>(bins_ - before), static_cast<unsigned long long>(bins_),
                     static_cast<unsigned long long>(bins_nonzero_), static_cast<unsigned long long>(bins_flagged_),
                     static_cast<unsigned long long>(bins_either_), static_cast<unsigned long long>(unpredicted_));
  return true;
}

// inputs

int HistoryCheck::port_of(const std::string& path) const {
  size_t bracket = path.find('[');
  return bracket == std::string::npos ? -1 : std::atoi(path.c_str() + bracket + 1);
}

int64_t HistoryCheck::start_before(const Port& port, uint64_t cycle) const {
  auto it = std::lower_bound(port.starts.begin(), port.starts.end(), cycle,
                             [](const Start& start, uint64_t value) { return start.cycle < value; });
  return static_cast<int64_t>(it - port.starts.begin()) - 1;
}

void HistoryCheck::frame_start(int p, bool in_frame) {
  if (p < 0 || p >= otn::kPorts || !hooks_.powered()) return;
  Port& port = this->port(p);
  Start start;
  start.cycle = hooks_.cycle();
  start.in_frame = in_frame;
  if (in_frame && !port.starts.empty() && port.starts.back().in_frame && port.starts.back().model >= 0)
    start.model = port.starts.back().model + 1;
  port.starts.push_back(start);
  check_marks(p, start.cycle);
}

void HistoryCheck::unit_pulses(uint32_t marks, uint32_t triggers) {
  if (!used_ || !hooks_.powered()) return;
  uint64_t now = hooks_.cycle();
  for (int p = 0; p < otn::kPorts; ++p) {
    if (!((marks >> p) & 1)) continue;
    Port& port = this->port(p);
    int64_t i = start_before(port, now + 1);
    Mark mark;
    mark.cycle = now;
    mark.start = i;
    ++marks_;
    if (i < 0 || now - port.starts[static_cast<size_t>(i)].cycle > kMarkLag) {
      Report::get().fail("port %d: frame mark at core cycle %llu with no frame start in the %llu cycles before it", p,
                         static_cast<unsigned long long>(now), static_cast<unsigned long long>(kMarkLag));
      mark.start = -1;
    } else {
      Start& start = port.starts[static_cast<size_t>(i)];
      if (!start.in_frame)
        Report::get().fail("port %d: frame mark at core cycle %llu for the frame start at %llu, which begins a frame "
                           "out of frame", p, static_cast<unsigned long long>(now),
                           static_cast<unsigned long long>(start.cycle));
      if (start.mark >= 0)
        Report::get().fail("port %d: second frame mark at core cycle %llu for the frame start at %llu", p,
                           static_cast<unsigned long long>(now), static_cast<unsigned long long>(start.cycle));
      start.mark = static_cast<int64_t>(port.marks.size());
    }
    port.marks.push_back(mark);
  }
  for (int c = 0; c < otn::kChannels; ++c)
    if ((triggers >> c) & 1) port(c / 4).triggers[c % 4].push_back(now);
}

void HistoryCheck::map_start(int p, int64_t start, int64_t model) {
  Port& port = this->port(p);
  std::vector<Start>& starts = port.starts;
  Start& here = starts[static_cast<size_t>(start)];
  if (here.model >= 0) {
    if (here.model != model && port.anchor_failures++ < 4)
      Report::get().fail("port %d: the server decision of ODU2 frame %lld falls in the frame that started at core "
                         "cycle %llu, which earlier decisions place at frame %lld", p, static_cast<long long>(model),
                         static_cast<unsigned long long>(here.cycle), static_cast<long long>(here.model));
    return;
  }
  here.model = model;
  for (int64_t i = start - 1; i >= 0 && starts[static_cast<size_t>(i)].in_frame && starts[static_cast<size_t>(i)].model < 0; --i)
    starts[static_cast<size_t>(i)].model = model - (start - i);
  for (size_t i = static_cast<size_t>(start) + 1; i < starts.size() && starts[i].in_frame && starts[i].model < 0; ++i)
    starts[i].model = model + static_cast<int64_t>(i) - start;
}

void HistoryCheck::decision(int channel, int level, const RtlEvent& event, const otn::JcEvent* model) {
  int p = channel / 4;
  int index = channel % 4;
  Port& port = this->port(p);
  if (model == nullptr) {
    port.dropped.push_back({event.cycle, index, level});
    return;
  }
  if (level == 0) {
    int64_t start = start_before(port, event.cycle);
    if (start >= 0 && port.starts[static_cast<size_t>(start)].in_frame)
      map_start(p, start, static_cast<int64_t>(model->frame));
  }
  Tally& tally = port.tallies[static_cast<int64_t>(model->carrier)];
  size_t t = static_cast<size_t>(index);
  size_t l = static_cast<size_t>(level);
  if (model->action == otn::kActionPositive) tally.positive[t][l] += 1;
  if (model->action == otn::kActionDoublePositive) tally.positive[t][l] += 2;
  if (model->action == otn::kActionNegative) tally.negative[t][l] += 1;
}

void HistoryCheck::channel_state(int channel, int state) {
  if (channel < 0 || channel >= otn::kChannels) return;
  auto& run = run_[static_cast<size_t>(channel)];
  bool in_run = state == 2;
  bool was = !run.empty() && run.back().second;
  if (in_run != was) run.push_back({hooks_.cycle(), in_run});
}

void HistoryCheck::core_reset() {
  for (Port& port : ports_) port = Port();
  for (auto& run : run_) run.clear();
  interval_writes_.clear();
  limit_writes_.clear();
  reset_cycle_ = hooks_.cycle();
}

// channel state over a span of cycles, down before the first change after the reset

bool HistoryCheck::run_throughout(int channel, uint64_t first, uint64_t last) const {
  const auto& run = run_[static_cast<size_t>(channel)];
  bool state = false;
  for (const auto& change : run) {
    if (change.first > last) break;
    if (change.first <= first) {
      state = change.second;
      continue;
    }
    if (!state) return false;
    state = change.second;
  }
  return state;
}

bool HistoryCheck::down_within(int channel, uint64_t first, uint64_t last) const {
  if (first > last) return false;
  const auto& run = run_[static_cast<size_t>(channel)];
  bool state = false;
  for (const auto& change : run) {
    if (change.first > last) break;
    if (change.first <= first) {
      state = change.second;
      continue;
    }
    if (!state) return true;
    state = change.second;
  }
  return !state;
}

// interval ends

// writes of HIST_INTERVAL whose window holds a frame mark of the port
std::vector<int> HistoryCheck::ambiguous_writes(int p) const {
  const Port& port = ports_[static_cast<size_t>(p)];
  std::vector<int> out;
  for (size_t w = 0; w < interval_writes_.size(); ++w) {
    const Window& window = interval_writes_[w].window;
    for (const Mark& mark : port.marks)
      if (mark.cycle >= window.low && mark.cycle < window.high) {
        out.push_back(static_cast<int>(w));
        break;
      }
  }
  return out;
}

HistoryCheck::Timeline HistoryCheck::timeline(int p, const std::vector<int>& choice) const {
  const Port& port = ports_[static_cast<size_t>(p)];
  std::vector<int> ambiguous = ambiguous_writes(p);
  Timeline line;
  line.passed.assign(interval_writes_.size(), -1);
  int64_t interval = 0;
  uint32_t count = 0;
  uint32_t length = kIntervalReset;
  size_t next = 0;
  int fresh = -1;
  for (size_t n = 0; n < port.marks.size(); ++n) {
    uint64_t cycle = port.marks[n].cycle;
    while (next < interval_writes_.size()) {
      const IntervalWrite& write = interval_writes_[next];
      bool taken = cycle >= write.window.high;
      if (cycle >= write.window.low && cycle < write.window.high) {
        auto it = std::find(ambiguous.begin(), ambiguous.end(), static_cast<int>(next));
        taken = choice[static_cast<size_t>(it - ambiguous.begin())] != 0;
      }
      if (!taken) break;
      length = std::max(write.value, 1u);
      fresh = static_cast<int>(next);
      ++next;
    }
    if (fresh >= 0) {
      line.passed[static_cast<size_t>(fresh)] = count >= length ? 1 : 0;
      fresh = -1;
    }
    if (++count >= length) {
      line.ends.push_back(static_cast<int64_t>(n));
      ++interval;
      count = 0;
    }
    line.after.push_back({interval, count});
  }
  return line;
}

// The value that a read of HIST_INTERVALS can return: every mark more than
// kUpdateLag cycles before the request counts, and any mark before the
// acknowledge may count.
bool HistoryCheck::anchor_fits(int p, const Timeline& line, const Anchor& anchor, std::string* states) const {
  size_t certain = marks_before(p, anchor.present > kUpdateLag ? anchor.present - kUpdateLag : 0);
  size_t possible = marks_before(p, anchor.ack);
  for (size_t n = certain; n <= possible && n <= line.after.size(); ++n) {
    std::pair<int64_t, uint32_t> state = n == 0 ? std::make_pair(int64_t{0}, 0u) : line.after[n - 1];
    uint32_t value = (static_cast<uint32_t>(state.first) & 0xFFFF) | state.second << 16;
    if (value == anchor.value) return true;
    if (states) {
      char text[40];
      std::snprintf(text, sizeof text, "%s%08x", states->empty() ? "" : " or ", value);
      *states += text;
    }
  }
  return false;
}

std::vector<HistoryCheck::Timeline> HistoryCheck::timelines(int p) {
  Port& port = this->port(p);
  std::vector<int> ambiguous = ambiguous_writes(p);
  if (ambiguous.size() > kChoiceLimit) ambiguous.resize(kChoiceLimit);
  std::vector<Timeline> out;
  for (uint32_t bits = 0; bits < (1u << ambiguous.size()); ++bits) {
    std::vector<int> choice;
    for (size_t k = 0; k < ambiguous.size(); ++k) choice.push_back(static_cast<int>((bits >> k) & 1));
    Timeline line = timeline(p, choice);
    bool fits = true;
    for (const Anchor& anchor : port.anchors) fits = fits && anchor_fits(p, line, anchor, nullptr);
    if (fits) out.push_back(std::move(line));
  }
  return out;
}

void HistoryCheck::anchor(int p, uint32_t value, uint64_t present, uint64_t ack) {
  Port& port = this->port(p);
  Anchor anchor{value, present, ack};
  std::vector<Timeline> lines = timelines(p);
  std::string states;
  bool fits = false;
  for (const Timeline& line : lines) fits = anchor_fits(p, line, anchor, &states) || fits;
  ++anchors_;
  if (fits) {
    port.anchors.push_back(anchor);
    return;
  }
  if (port.anchor_failures++ < 4)
    Report::get().fail("port %d: HIST_INTERVALS reads %08x (request at core cycle %llu, acknowledge at %llu), the "
                       "frame marks give %s", p, value, static_cast<unsigned long long>(present),
                       static_cast<unsigned long long>(ack), states.empty() ? "no interval ends" : states.c_str());
}

size_t HistoryCheck::marks_before(int p, uint64_t cycle) const {
  const std::vector<Mark>& marks = ports_[static_cast<size_t>(p)].marks;
  auto it = std::lower_bound(marks.begin(), marks.end(), cycle,
                             [](const Mark& mark, uint64_t value) { return mark.cycle < value; });
  return static_cast<size_t>(it - marks.begin());
}

// intervals certainly ended and possibly ended for a read between present and ack
std::pair<int64_t, int64_t> HistoryCheck::interval_span(int p, const Timeline& line, uint64_t present,
                                                        uint64_t ack) const {
  size_t certain = marks_before(p, present > kUpdateLag ? present - kUpdateLag : 0);
  size_t possible = marks_before(p, ack);
  auto interval = [&line](size_t n) { return n == 0 ? int64_t{0} : line.after[n - 1].first; };
  return {interval(certain), interval(possible)};
}

uint64_t HistoryCheck::mark_cycle(const Port& port, const Timeline& line, int64_t interval) const {
  if (interval < 0) return reset_cycle_;
  return port.marks[static_cast<size_t>(line.ends[static_cast<size_t>(interval)])].cycle;
}

// bin of one interval, channel and level as the model's decisions give it
HistoryCheck::Expected HistoryCheck::expected(int p, const Timeline& line, int64_t interval, int index,
                                              int level) const {
  const Port& port = ports_[static_cast<size_t>(p)];
  Expected out;
  uint64_t first = mark_cycle(port, line, interval - 1);
  uint64_t last = mark_cycle(port, line, interval);
  int channel = 4 * p + index;
  if (down_within(channel, first + kRunSlack, last > kRunSlack ? last - kRunSlack : 0))
    out.flag = 1;
  else if (run_throughout(channel, first > kRunSlack ? first - kRunSlack : 0, last + kRunSlack))
    out.flag = 0;
  else
    out.flag = 2;
  if (hooks_.mode_10g(p) && (index != 0 || level == 1)) {
    out.counts_known = true;
    return out;
  }

  // the interval holds the frames from the one after the mark that ended the
  // last interval, or the first frame in frame after the reset
  int64_t begin = -1;
  if (interval == 0) {
    for (const Start& start : port.starts)
      if (start.in_frame) {
        begin = start.model;
        break;
      }
  } else {
    int64_t start = port.marks[static_cast<size_t>(line.ends[static_cast<size_t>(interval - 1)])].start;
    if (start >= 0) begin = port.starts[static_cast<size_t>(start)].model;
  }
  int64_t end_start = port.marks[static_cast<size_t>(line.ends[static_cast<size_t>(interval)])].start;
  int64_t end = end_start >= 0 ? port.starts[static_cast<size_t>(end_start)].model : -1;
  if (begin < 0 || end < begin) return out;
  for (const Dropped& drop : port.dropped)
    if (drop.index == index && drop.level == level && drop.cycle + 1 >= first && drop.cycle <= last + 1) return out;

  uint64_t positive = 0;
  uint64_t negative = 0;
  for (auto it = port.tallies.lower_bound(begin); it != port.tallies.end() && it->first < end; ++it) {
    positive += it->second.positive[static_cast<size_t>(index)][static_cast<size_t>(level)];
    negative += it->second.negative[static_cast<size_t>(index)][static_cast<size_t>(level)];
  }
  out.counts_known = true;
  out.positive = static_cast<uint32_t>(std::min<uint64_t>(positive, 0xFFFF));
  out.negative = static_cast<uint32_t>(std::min<uint64_t>(negative, 0xFFFF));
  return out;
}

// A bin holds the last interval of its index that ended before the read, or
// one that ended while the read was under way.
void HistoryCheck::check_bin(const BinRead& read, const std::vector<Timeline>& lines) {
  uint32_t address = read.address;
  int p = static_cast<int>((address >> 7) & 3);
  int index = static_cast<int>((address >> 5) & 3);
  int level = static_cast<int>((address >> 4) & 1);
  int64_t bin = address & 15;
  if ((read.flag & ~0x01FF0001u) != 0 || ((read.flag >> 16) & 0x1FF) != address)
    Report::get().fail("HIST_BIN_FLAG reads %08x after the read of bin address %03x", read.flag, address);

  uint32_t positive = read.data & 0xFFFF;
  uint32_t negative = read.data >> 16;
  int flag = static_cast<int>(read.flag & 1);
  if (lines.empty()) {
    ++unpredicted_;
    return;
  }

  bool matched = false;
  bool predicted = true;
  int candidates = 0;
  std::string expect;
  const Expected* chosen = nullptr;
  Expected zero;
  zero.zero = true;
  zero.counts_known = true;
  std::vector<Expected> options;
  std::vector<int64_t> intervals;
  for (const Timeline& line : lines) {
    std::pair<int64_t, int64_t> span = interval_span(p, line, read.present, read.ack);
    int64_t first = span.first - 1 - ((span.first - 1 - bin) % 16 + 16) % 16;
    if (first < 0) {
      options.push_back(zero);
      intervals.push_back(-1);
      first = bin;
    }
    for (int64_t j = first; j < span.second; j += 16) {
      options.push_back(expected(p, line, j, index, level));
      intervals.push_back(j);
    }
  }
  for (size_t k = 0; k < options.size(); ++k) {
    const Expected& option = options[k];
    ++candidates;
    bool counts = !option.counts_known || (option.positive == positive && option.negative == negative);
    bool flags = option.flag == 2 || option.flag == flag;
    if (!option.counts_known) predicted = false;
    if (counts && flags && !matched) {
      matched = true;
      chosen = &option;
      if (intervals[k] >= 16) ++bins_wrapped_;
    }
    if (expect.size() < 400)
      expect += (expect.empty() ? "" : "; ") + describe("", intervals[k], option.positive, option.negative,
                                                        option.flag, option.counts_known);
  }
  ++bins_;
  if (candidates > 1) ++bins_either_;
  if (!predicted) ++unpredicted_;
  if (!matched) {
    Report::get().fail("history bin %03x (channel %d %s level, bin %lld) reads +%u -%u flag %d between core cycles "
                       "%llu and %llu, the model gives%s", address, 4 * p + index, kLevelNames[level],
                       static_cast<long long>(bin), positive, negative, flag,
                       static_cast<unsigned long long>(read.present), static_cast<unsigned long long>(read.ack),
                       expect.c_str());
    return;
  }
  if (chosen->zero) ++bins_zero_;
  if (positive != 0 || negative != 0) ++bins_nonzero_;
  if (flag) ++bins_flagged_;
  if (chosen->flag == 2) ++bins_flag_either_;
}

// Every frame start in frame must get one mark within kMarkLag cycles.
void HistoryCheck::check_marks(int p, uint64_t now) {
  if (!used_ || !bound_) return;
  Port& port = this->port(p);
  while (port.marks_checked < port.starts.size()) {
    size_t i = port.marks_checked;
    const Start& start = port.starts[i];
    if (start.cycle + kMarkLag >= now) break;
    if (start.in_frame && start.mark < 0 && port.anchor_failures++ < 4)
      Report::get().fail("port %d: no frame mark within %llu cycles of the frame start at core cycle %llu", p,
                         static_cast<unsigned long long>(kMarkLag), static_cast<unsigned long long>(start.cycle));
    ++port.marks_checked;
  }
}

std::array<int32_t, 6> HistoryCheck::limits_at(uint64_t cycle, bool* either) const {
  std::array<int32_t, 6> limits;
  std::copy(std::begin(kLimitReset), std::end(kLimitReset), limits.begin());
  *either = false;
  for (const LimitWrite& write : limit_writes_) {
    if (write.window.high < cycle) limits = write.limits;
    else if (write.window.low <= cycle + kTriggerLag + 1) *either = true;
  }
  return limits;
}

// Each interval end must give limit_trigger within kTriggerLag cycles of its
// frame start on the channels whose net justification at a compared level lies
// outside the limits, and on no other.
void HistoryCheck::check_triggers(int p, uint64_t upto) {
  if (!used_ || !bound_) return;
  Port& port = this->port(p);
  std::vector<Timeline> lines = timelines(p);
  if (lines.size() != 1) return;
  const Timeline& line = lines.front();
  bool mode_10g = hooks_.mode_10g(p);
  std::array<std::vector<bool>, 4> used;
  for (int t = 0; t < 4; ++t) used[static_cast<size_t>(t)].assign(port.triggers[t].size(), false);

  for (int64_t j = 0; j < static_cast<int64_t>(line.ends.size()); ++j) {
    const Mark& mark = port.marks[static_cast<size_t>(line.ends[static_cast<size_t>(j)])];
    uint64_t start = mark.start >= 0 ? port.starts[static_cast<size_t>(mark.start)].cycle : mark.cycle;
    if (start + kTriggerLag >= upto) break;
    bool either_limits = false;
    std::array<int32_t, 6> old_limits = limits_at(start, &either_limits);
    bool ignore = false;
    std::array<int32_t, 6> new_limits = limits_at(start + kTriggerLag + 1, &ignore);

    for (int t = 0; t < 4; ++t) {
      std::vector<uint64_t>& pulses = port.triggers[t];
      std::vector<bool>& taken = used[static_cast<size_t>(t)];
      int seen = 0;
      uint64_t at = 0;
      for (size_t k = 0; k < pulses.size(); ++k)
        if (pulses[k] >= start && pulses[k] <= start + kTriggerLag && !taken[k]) {
          taken[k] = true;
          ++seen;
          at = pulses[k];
        }
      if (j < port.triggers_checked) continue;

      // 0 quiet, 1 fires, 2 either
      int fire = 0;
      bool known = true;
      std::string nets;
      for (int level = 0; level < 2; ++level) {
        int base = mode_10g ? 4 : level == 0 ? 0 : 2;
        if (mode_10g && (t != 0 || level == 1)) continue;
        Expected e = expected(p, line, j, t, level);
        if (e.flag == 1) continue;
        if (!e.counts_known || e.flag == 2) {
          known = false;
          continue;
        }
        int32_t net = static_cast<int32_t>(e.positive) - static_cast<int32_t>(e.negative);
        bool out_old = net < old_limits[static_cast<size_t>(base)] || net > old_limits[static_cast<size_t>(base + 1)];
        bool out_new = net < new_limits[static_cast<size_t>(base)] || net > new_limits[static_cast<size_t>(base + 1)];
        if (out_old && (out_new || !either_limits)) fire = 1;
        else if ((out_old || out_new) && either_limits && fire == 0) fire = 2;
        char text[48];
        std::snprintf(text, sizeof text, " %s %d", kLevelNames[level], net);
        nets += text;
      }
      if (!known && fire != 1) fire = 2;
      int c = 4 * p + t;
      if (seen > 1)
        Report::get().fail("channel %d: %d limit triggers for the interval ending at frame start %llu", c, seen,
                           static_cast<unsigned long long>(start));
      if (fire == 1 && seen == 0)
        Report::get().fail("channel %d: no limit trigger within %llu cycles of the frame start at core cycle %llu that "
                           "ends interval %lld, net%s", c, static_cast<unsigned long long>(kTriggerLag),
                           static_cast<unsigned long long>(start), static_cast<long long>(j), nets.c_str());
      else if (fire == 0 && seen > 0)
        Report::get().fail("channel %d: limit trigger at core cycle %llu for interval %lld, whose net%s lies within "
                           "the limits or is not compared", c, static_cast<unsigned long long>(at),
                           static_cast<long long>(j), nets.empty() ? " is not compared" : nets.c_str());
      if (fire == 1 && seen == 1) {
        ++triggers_;
        Report::get().note("channel %d: limit trigger %llu cycles after the frame start that ends interval %lld, net%s",
                           c, static_cast<unsigned long long>(at - start), static_cast<long long>(j), nets.c_str());
      }
      if (fire == 2) ++triggers_either_;
      if (fire == 0 && seen == 0) ++quiet_;
    }
    port.triggers_checked = std::max(port.triggers_checked, j + 1);
  }

  for (int t = 0; t < 4; ++t)
    for (size_t k = 0; k < port.triggers[t].size(); ++k)
      if (!used[static_cast<size_t>(t)][k] && port.triggers[t][k] + kTriggerLag < upto)
        Report::get().fail("channel %d: limit trigger at core cycle %llu, not within %llu cycles after a frame start "
                           "that ends an interval", 4 * p + t, static_cast<unsigned long long>(port.triggers[t][k]),
                           static_cast<unsigned long long>(kTriggerLag));
  for (int t = 0; t < 4; ++t) {
    std::vector<uint64_t> kept;
    for (uint64_t pulse : port.triggers[t])
      if (pulse + kTriggerLag >= upto) kept.push_back(pulse);
    port.triggers[t] = kept;
  }
}

// steps

void HistoryCheck::interval_write(uint32_t value) {
  pending_ += 2;
  hooks_.reg(true, kRegHistInterval, value, [this, value](uint32_t, uint64_t present, uint64_t ack) {
    IntervalWrite write;
    write.window = {std::max(present, ack - 7) + 2, ack - 1};
    write.value = value;
    interval_writes_.push_back(write);
    --pending_;
  });
  hooks_.reg(false, kRegHistInterval, 0, [this, value](uint32_t data, uint64_t, uint64_t) {
    if (data != value)
      Report::get().fail("HIST_INTERVAL reads %08x after a write of %u", data, value);
    --pending_;
  });
}

void HistoryCheck::limits_write(const std::vector<std::string>& args) {
  auto write = std::make_shared<LimitWrite>();
  bool ignore = false;
  write->limits = limits_at(UINT64_MAX - kTriggerLag - 1, &ignore);
  write->window = {UINT64_MAX, 0};
  std::vector<std::pair<uint32_t, int32_t>> registers;
  for (size_t i = 0; i < args.size(); i += 3) {
    int base = limit_base(args[i]);
    for (int k = 0; k < 2; ++k) {
      int32_t value = static_cast<int32_t>(number(args[i + 1 + static_cast<size_t>(k)]));
      write->limits[static_cast<size_t>(base + k)] = value;
      registers.push_back({kRegHistLimits + 4 * static_cast<uint32_t>(base + k), value});
    }
  }
  for (size_t i = 0; i < registers.size(); ++i) {
    ++pending_;
    bool last = i + 1 == registers.size();
    hooks_.reg(true, registers[i].first, static_cast<uint32_t>(registers[i].second) & 0x1FFFF,
               [this, write, last](uint32_t, uint64_t present, uint64_t ack) {
                 write->window.low = std::min(write->window.low, std::max(present, ack - 7) + 2);
                 write->window.high = std::max(write->window.high, ack - 1);
                 if (last) limit_writes_.push_back(*write);
                 --pending_;
               });
  }
  for (int k = 0; k < 6; ++k) {
    ++pending_;
    hooks_.reg(false, kRegHistLimits + 4 * static_cast<uint32_t>(k), 0, [this, write, k](uint32_t data, uint64_t, uint64_t) {
      uint32_t want = sign_extend17(write->limits[static_cast<size_t>(k)]);
      if (data != want) Report::get().fail("%s reads %08x, expected %08x", kLimitNames[k], data, want);
      --pending_;
    });
  }
}

// Each port's 128 bins are read in address order after one write of
// HIST_BIN_ADDR, with HIST_INTERVALS of the port read before and after every
// 30 bins, as a host tells which intervals a read saw. HIST_BIN_FLAG is read
// once more after the last of them and must not change.
void HistoryCheck::history_check(const std::vector<int>& ports) {
  auto intervals = [this](int p) {
    ++pending_;
    hooks_.reg(false, kRegHistIntervals + 4 * static_cast<uint32_t>(p), 0,
               [this, p](uint32_t data, uint64_t present, uint64_t ack) {
                 anchor(p, data, present, ack);
                 --pending_;
               });
  };
  for (int p : ports) {
    uint32_t base = 128 * static_cast<uint32_t>(p);
    ++pending_;
    hooks_.reg(true, kRegHistBinAddr, base, [this](uint32_t, uint64_t, uint64_t) { --pending_; });
    for (uint32_t first = 0; first < 128; first += kBinsPerRequest) {
      intervals(p);
      std::shared_ptr<BinRead> read;
      for (uint32_t address = base + first; address < base + std::min(first + kBinsPerRequest, 128u); ++address) {
        read = std::make_shared<BinRead>();
        read->address = address;
        pending_ += 2;
        hooks_.reg(false, kRegHistBinData, 0, [this, read](uint32_t data, uint64_t present, uint64_t ack) {
          read->data = data;
          read->present = present;
          read->ack = ack;
          --pending_;
        });
        hooks_.reg(false, kRegHistBinFlag, 0, [this, read](uint32_t data, uint64_t, uint64_t) {
          read->flag = data;
          bin_reads_.push_back(*read);
          --pending_;
        });
      }
      ++pending_;
      hooks_.reg(false, kRegHistBinFlag, 0, [this, read](uint32_t data, uint64_t, uint64_t) {
        if (data != read->flag)
          Report::get().fail("HIST_BIN_FLAG reads %08x and then %08x with no read of HIST_BIN_DATA between", read->flag,
                             data);
        --pending_;
      });
      intervals(p);
    }
    ++pending_;
    hooks_.reg(false, kRegHistBinAddr, 0, [this, base](uint32_t data, uint64_t, uint64_t) {
      if (data != ((base + 128) & 0x1FF))
        Report::get().fail("HIST_BIN_ADDR reads %08x after 128 bin reads from %03x", data, base);
      --pending_;
    });
  }
  ++pending_;
  hooks_.reg(false, kRegHistOverrun, 0, [this](uint32_t data, uint64_t, uint64_t) {
    overrun(data);
    --pending_;
  });
}

void HistoryCheck::overrun(uint32_t value) {
  ++overrun_reads_;
  if (value != 0) Report::get().fail("HIST_OVERRUN reads %u, history or slip events may have been lost", value);
}

// reset values, read in the first cycle after a core reset

std::vector<uint32_t> HistoryCheck::reset_reads() const {
  std::vector<uint32_t> out;
  for (int k = 0; k < kResetBins; ++k) {
    out.push_back(kRegHistBinData);
    out.push_back(kRegHistBinFlag);
  }
  out.push_back(kRegHistBinAddr);
  out.push_back(kRegHistInterval);
  for (uint32_t p = 0; p < otn::kPorts; ++p) out.push_back(kRegHistIntervals + 4 * p);
  for (uint32_t k = 0; k < 6; ++k) out.push_back(kRegHistLimits + 4 * k);
  out.push_back(kRegHistOverrun);
  for (uint32_t c = 0; c < otn::kChannels; ++c) out.push_back(kRegSlipCount + 4 * c);
  for (uint32_t c = 0; out.size() < 64; ++c) out.push_back(kRegLastSlip + 4 * c);
  return out;
}

void HistoryCheck::reset_reads_done(const std::vector<uint32_t>& values) {
  std::vector<uint32_t> addresses = reset_reads();
  if (values.size() != addresses.size()) {
    Report::get().fail("read behind the core reset returned %zu items for %zu addresses", values.size(),
                       addresses.size());
    return;
  }
  int bins = 0;
  for (size_t i = 0; i < addresses.size(); ++i) {
    uint32_t address = addresses[i];
    uint32_t want = 0;
    if (address == kRegHistBinFlag) want = static_cast<uint32_t>(bins++) << 16;
    else if (address == kRegHistBinAddr) want = kResetBins;
    else if (address == kRegHistInterval) want = kIntervalReset;
    else if (address >= kRegHistLimits && address < kRegHistLimits + 24)
      want = sign_extend17(kLimitReset[(address - kRegHistLimits) / 4]);
    ++reset_reads_;
    if (values[i] != want)
      Report::get().fail("register %03x reads %08x in the first accesses after the core reset, reset value %08x",
                         address, values[i], want);
  }
}

void HistoryCheck::finish() {
  if (!used_) return;
  uint64_t now = hooks_.cycle();
  for (int p = 0; p < otn::kPorts; ++p) {
    check_marks(p, now);
    check_triggers(p, now);
    std::vector<Timeline> lines = timelines(p);
    if (lines.size() > 1)
      Report::get().note("port %d: %zu timelines of interval ends fit every HIST_INTERVALS read", p, lines.size());
    for (const Timeline& line : lines) {
      for (size_t w = 0; w < line.passed.size() && lines.size() == 1; ++w) {
        if (line.passed[w] == 1) ++passed_;
        if (line.passed[w] == 0) ++reached_;
      }
    }
  }
  Report::get().note("history: %llu frame marks, %llu HIST_INTERVALS reads compared, %llu limit triggers, %llu quiet "
                     "interval ends, %llu either way", static_cast<unsigned long long>(marks_),
                     static_cast<unsigned long long>(anchors_), static_cast<unsigned long long>(triggers_),
                     static_cast<unsigned long long>(quiet_), static_cast<unsigned long long>(triggers_either_));
}

bool HistoryCheck::total(const std::string& name, uint64_t* value) const {
  const std::map<std::string, uint64_t> totals = {
      {"history_bins", bins_},
      {"history_nonzero", bins_nonzero_},
      {"history_flagged", bins_flagged_},
      {"history_flag_either", bins_flag_either_},
      {"history_either", bins_either_},
      {"history_wrapped", bins_wrapped_},
      {"history_zero", bins_zero_},
      {"history_unpredicted", unpredicted_},
      {"history_anchors", anchors_},
      {"history_marks", marks_},
      {"history_triggers", triggers_},
      {"history_triggers_either", triggers_either_},
      {"history_quiet", quiet_},
      {"history_passed", passed_},
      {"history_reached", reached_},
      {"history_reset_reads", reset_reads_},
      {"history_overrun_reads", overrun_reads_},
  };
  auto it = totals.find(name);
  if (it == totals.end()) return false;
  *value = it->second;
  return true;
}

}  // namespace tb

// calls from the probes of tb_history.sv

extern "C" {
void tb_history_bound();
int tb_history_port(const char* path);
void tb_history_start(int port, int in_frame);
void tb_history_unit(int marks, int triggers);
}

void tb_history_bound() {
  if (tb::history) tb::history->unit_bound();
}

int tb_history_port(const char* path) { return tb::history ? tb::history->port_of(path) : -1; }

void tb_history_start(int port, int in_frame) {
  if (tb::history) tb::history->frame_start(port, in_frame != 0);
}

void tb_history_unit(int marks, int triggers) {
  if (tb::history) tb::history->unit_pulses(static_cast<uint32_t>(marks), static_cast<uint32_t>(triggers));
}
