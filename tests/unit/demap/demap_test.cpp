#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vdemap_tb.h"
#include "verilated.h"

#ifndef PAYLOAD_COLUMNS
#define PAYLOAD_COLUMNS 240
#endif

namespace {

const int P = PAYLOAD_COLUMNS;
const int C = 16 + P;

// broken mapper used to show that a check can fail, empty for a normal run
std::string fault;

const uint8_t FAS[6] = {0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28};

enum Action { NONE = 0, NEG = 1, POS = 2, POS2 = 3 };
enum Level { OPU_AMP, OPU_BMP, ODTU };

struct Rng {
  uint64_t state;
  explicit Rng(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x2545F4914F6CDD1Dull) {}
  uint32_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return uint32_t(state >> 16);
  }
  uint8_t byte() { return uint8_t(next()); }
  bool chance(int percent) { return int(next() % 100) < percent; }
};

struct Event {
  int code = 0, action = 0, disagree = 0, invalid = 0, mfas = 0;
  bool operator==(const Event& o) const {
    return code == o.code && action == o.action && disagree == o.disagree &&
           invalid == o.invalid && mfas == o.mfas;
  }
  std::string str() const {
    char text[96];
    snprintf(text, sizeof text, "code %d action %d disagree %d invalid %d mfas %d", code,
             action, disagree, invalid, mfas);
    return text;
  }
};

Event decode_event(uint64_t bits, int index) {
  uint32_t e = uint32_t(bits >> (16 * index)) & 0xFFFF;
  Event ev;
  ev.code = (e >> 13) & 3;
  ev.action = (e >> 11) & 3;
  ev.disagree = (e >> 9) & 3;
  ev.invalid = (e >> 8) & 1;
  ev.mfas = e & 0xFF;
  return ev;
}

bool event_valid(uint64_t bits, int index) { return (bits >> (16 * index + 15)) & 1; }

// receiver view from the spec tables
Event expect_event(Level level, const int copies[3], int mfas) {
  Event ev;
  int v = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  ev.code = v;
  ev.mfas = mfas;
  for (int k = 0; k < 3; k++) ev.disagree += copies[k] != v;
  if (level == OPU_BMP) {
    ev.invalid = v != 0;
  } else if (level == ODTU) {
    static const int table[4] = {NONE, NEG, POS2, POS};
    ev.action = table[v];
  } else {
    static const int table[4] = {NONE, NEG, NONE, POS};
    ev.action = table[v];
    ev.invalid = v == 2;
  }
  return ev;
}

struct JcPlan {
  int code = 0;  // what the mapper does
  int copies[3] = {0, 0, 0};
  int action = NONE;
};

// copies sent for a code, with one or two corrupted copies when asked
void corrupt(Rng& rng, JcPlan& plan, bool errors) {
  for (int k = 0; k < 3; k++) plan.copies[k] = plan.code;
  if (!errors || rng.chance(25)) return;
  int flip = 1 + int(rng.next() % 3);
  int first = int(rng.next() % 3);
  plan.copies[first] ^= flip;
  if (fault == "jc_two") plan.copies[(first + 1) % 3] ^= flip;
}

int pick_code(Rng& rng, const int weights[4]) {
  if (fault == "no_just") return 0;
  int roll = int(rng.next() % 100);
  for (int code = 0; code < 4; code++) {
    if (roll < weights[code]) return code;
    roll -= weights[code];
  }
  return 0;
}

// odu1 carrying a cbr2g5 client in its opu1
struct Odu1Gen {
  bool bmp;
  bool jc_errors;
  Rng rng;
  Rng client_rng;
  std::vector<uint8_t> client;
  std::vector<uint8_t> frame;
  size_t pos = 0;
  uint8_t mfas;
  std::vector<Event> expected;
  std::vector<int> intended;

  Odu1Gen(bool bmp_mapping, bool errors, uint64_t seed)
      : bmp(bmp_mapping), jc_errors(errors), rng(seed), client_rng(seed ^ 0xC11E47),
        mfas(uint8_t(seed * 37)) {}

  // bytes added to (positive) or taken from the stream before the next byte
  int shift = 0;

  uint8_t next() {
    if (shift > 0) {
      shift--;
      return rng.byte();
    }
    for (; shift < 0; shift++) {
      if (pos == frame.size()) build();
      pos++;
    }
    if (pos == frame.size()) build();
    return frame[pos++];
  }

  uint8_t take_client() {
    uint8_t b = client_rng.byte();
    client.push_back(b);
    return b;
  }

  void build() {
    static const int amp_weights[4] = {30, 25, 10, 35};
    JcPlan plan;
    if (bmp) {
      plan.code = 0;
      corrupt(rng, plan, jc_errors);
      if (rng.chance(15))
        for (int k = 0; k < 3; k++) plan.copies[k] = 1 + int(rng.next() % 3);
    } else {
      plan.code = pick_code(rng, amp_weights);
      corrupt(rng, plan, jc_errors);
      static const int table[4] = {NONE, NEG, NONE, POS};
      plan.action = table[plan.code];
    }
    bool njo_data = !bmp && plan.code == 1;
    bool pjo_data = bmp || plan.code != 3;
    if (fault == "njo_stuff") njo_data = false;
    int jc_column = fault == "jc_column" ? 14 : 15;

    frame.assign(size_t(4 * C), 0);
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < C; c++) {
        uint8_t b;
        if (r == 0 && c < 6)
          b = FAS[c];
        else if (r == 0 && c == 6)
          b = mfas;
        else if (c == jc_column && r < 3)
          b = uint8_t((rng.byte() & 0xFC) | plan.copies[r]);
        else if (c < 15)
          b = rng.byte();
        else if (c == 15 && r < 3)
          b = rng.byte();
        else if (c == 15)
          b = njo_data ? take_client() : rng.byte();
        else if (c == 16 && r == 3)
          b = pjo_data ? take_client() : rng.byte();
        else
          b = take_client();
        frame[size_t(r * C + c)] = b;
      }

    expected.push_back(expect_event(bmp ? OPU_BMP : OPU_AMP, plan.copies, mfas));
    intended.push_back(plan.action);
    mfas++;
    pos = 0;
  }
};

// odu2 in tributary or 10g mode, true multiframe count in mfas
struct Odu2Gen {
  bool ten_g;
  bool bmp;
  bool jc_errors;
  bool mfas_errors;
  Rng rng;
  Rng client_rng;
  std::vector<uint8_t> client;
  std::vector<std::unique_ptr<Odu1Gen>> trib;
  std::vector<Event> expected[4];
  std::vector<int> intended[4];
  uint8_t psi[256];
  bool psi_sent[256];
  uint8_t overhead[64];
  int frames = 0;

  Odu2Gen(bool mode_10g, int bmp_mask, bool errors, bool mfas_err, uint64_t seed)
      : ten_g(mode_10g), bmp(bmp_mask & 1), jc_errors(errors), mfas_errors(mfas_err), rng(seed),
        client_rng(seed ^ 0x10C11E47) {
    memset(psi, 0, sizeof psi);
    memset(psi_sent, 0, sizeof psi_sent);
    memset(overhead, 0, sizeof overhead);
    if (!ten_g)
      for (int t = 0; t < 4; t++)
        trib.push_back(std::make_unique<Odu1Gen>((bmp_mask >> t) & 1, errors, seed * 4 + t + 1));
  }

  uint8_t take_client() {
    uint8_t b = client_rng.byte();
    client.push_back(b);
    return b;
  }

  void build(uint8_t mfas, std::vector<uint32_t>& words) {
    int phase = mfas & 3;
    JcPlan plan;
    Level level;
    if (ten_g && bmp) {
      level = OPU_BMP;
      plan.code = 0;
      corrupt(rng, plan, jc_errors);
      if (rng.chance(15))
        for (int k = 0; k < 3; k++) plan.copies[k] = 1 + int(rng.next() % 3);
    } else if (ten_g) {
      static const int weights[4] = {30, 25, 10, 35};
      static const int table[4] = {NONE, NEG, NONE, POS};
      level = OPU_AMP;
      plan.code = pick_code(rng, weights);
      plan.action = table[plan.code];
      corrupt(rng, plan, jc_errors);
    } else {
      static const int weights[4] = {20, 20, 30, 30};
      static const int table[4] = {NONE, NEG, POS2, POS};
      level = ODTU;
      plan.code = pick_code(rng, weights);
      plan.action = table[plan.code];
      corrupt(rng, plan, jc_errors);
    }

    bool njo_data, pjo1_data, pjo2_data;
    if (ten_g) {
      njo_data = !bmp && plan.code == 1;
      pjo1_data = bmp || plan.code != 3;
      pjo2_data = false;
    } else {
      njo_data = plan.code == 1;
      pjo1_data = plan.code < 2;
      pjo2_data = plan.code != 2 || fault == "pjo2_data";
    }

    if (fault == "odu1_shift" && !ten_g && frames == 60) trib[2]->shift++;

    uint8_t mfas_sent = mfas;
    bool hit = mfas_errors && frames >= 10 && frames % 9 == 5;
    bool second = mfas_errors && fault == "mfas_two" && frames >= 10 && frames % 9 == 6;
    // every other error hits the phase bits, the others any bit
    if (hit || second) mfas_sent ^= uint8_t(1 << (rng.next() % (frames % 2 ? 2 : 8)));

    uint8_t psi_byte = rng.byte();
    int psi_row = fault == "psi_row" ? 2 : 3;
    int jc_column = fault == "jc_column" ? 14 : 15;

    std::vector<uint8_t> bytes(size_t(4 * C));
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < C; c++) {
        int column = c + 1;
        int k = c - 16;
        uint8_t b;
        if (r == 0 && c < 6)
          b = FAS[c];
        else if (r == 0 && c == 6)
          b = mfas_sent;
        else if (c == 14 && r == psi_row)
          b = psi_byte;
        else if (c == jc_column && r < 3)
          b = uint8_t((rng.byte() & 0xFC) | plan.copies[r]);
        else if (c < 15)
          b = rng.byte();
        else if (c == 15 && r < 3)
          b = rng.byte();
        else if (c == 15)
          b = !njo_data ? rng.byte() : ten_g ? take_client() : trib[phase]->next();
        else if (ten_g) {
          bool fixed = column >= P / 2 + 1 && column <= P / 2 + 16;
          if (fixed)
            b = fault == "fixed_stuff" ? take_client() : rng.byte();
          else if (r == 3 && c == 16)
            b = pjo1_data ? take_client() : rng.byte();
          else
            b = take_client();
        } else {
          int slot = k % 4;
          bool own = r == 3 && slot == phase;
          if (own && k / 4 == 0)
            b = pjo1_data ? trib[slot]->next() : rng.byte();
          else if (own && k / 4 == 1)
            b = pjo2_data ? trib[slot]->next() : rng.byte();
          else
            b = trib[slot]->next();
        }
        bytes[size_t(r * C + c)] = b;
      }

    int slot = ten_g ? 0 : phase;
    expected[slot].push_back(expect_event(level, plan.copies, mfas));
    intended[slot].push_back(plan.action);
    psi[mfas] = psi_byte;
    psi_sent[mfas] = true;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 16; c++) overhead[r * 16 + c] = bytes[size_t(r * C + c)];

    words.resize(size_t(C));
    for (int w = 0; w < C; w++)
      words[size_t(w)] = uint32_t(bytes[size_t(4 * w)]) << 24 |
                         uint32_t(bytes[size_t(4 * w + 1)]) << 16 |
                         uint32_t(bytes[size_t(4 * w + 2)]) << 8 | bytes[size_t(4 * w + 3)];
    frames++;
  }
};

struct Phase {
  bool ten_g;
  int bmp_mask;
  int frames;
};

// an action on one tributary in the middle of an odu2 frame
enum StepKind { SHIFT, DROP, CLEAR };

struct Step {
  int frame;
  StepKind kind;
  int channel;
  int value;
};

struct Slip {
  int channel;
  int value;
};

struct Case {
  const char* name;
  std::vector<Phase> phases;
  bool jc_errors;
  bool mfas_errors;
  std::vector<Step> steps = {};
  std::vector<Slip> slips = {};
};

// what the dut gave during one phase
struct Capture {
  std::vector<uint8_t> lane[4];
  std::vector<Event> odtu[4];
  std::vector<Event> opu[4];
};

struct Result {
  std::string name;
  int passed = 0;
  int failed = 0;
  void check(const std::string& check, const std::string& error) {
    if (error.empty()) {
      passed++;
      printf("PASS %s %s\n", name.c_str(), check.c_str());
    } else {
      failed++;
      printf("FAIL %s %s: %s\n", name.c_str(), check.c_str(), error.c_str());
    }
  }
};

std::string check_stream(const std::vector<uint8_t>& got, const std::vector<uint8_t>& sent,
                         size_t max_skip, size_t tail, const char* label) {
  char text[200];
  if (got.size() < 16) {
    snprintf(text, sizeof text, "%s: only %zu bytes recovered of %zu", label, got.size(),
             sent.size());
    return text;
  }
  size_t start = SIZE_MAX;
  for (size_t s = 0; s + 16 <= sent.size() && s <= max_skip; s++)
    if (memcmp(&sent[s], &got[0], 16) == 0) {
      start = s;
      break;
    }
  if (start == SIZE_MAX) {
    snprintf(text, sizeof text, "%s: first bytes not found in the first %zu client bytes", label,
             max_skip);
    return text;
  }
  for (size_t i = 0; i < got.size(); i++)
    if (start + i >= sent.size() || got[i] != sent[start + i]) {
      snprintf(text, sizeof text, "%s: byte %zu differs (got %02x, sent %02x)", label, i, got[i],
               start + i < sent.size() ? sent[start + i] : 0);
      return text;
    }
  if (start + got.size() + tail < sent.size()) {
    snprintf(text, sizeof text, "%s: %zu bytes recovered from %zu, %zu sent", label, got.size(),
             start, sent.size());
    return text;
  }
  return "";
}

std::string check_events(const std::vector<Event>& got, const std::vector<Event>& want,
                         size_t max_skip, size_t tail, const char* label) {
  char text[300];
  if (got.empty()) {
    snprintf(text, sizeof text, "%s: no events, %zu expected", label, want.size());
    return text;
  }
  size_t start = SIZE_MAX;
  for (size_t s = 0; s < want.size() && s <= max_skip; s++)
    if (want[s].mfas == got[0].mfas) {
      start = s;
      break;
    }
  if (start == SIZE_MAX) {
    snprintf(text, sizeof text, "%s: first event (%s) matches no early frame", label,
             got[0].str().c_str());
    return text;
  }
  for (size_t i = 0; i < got.size(); i++)
    if (start + i >= want.size() || !(got[i] == want[start + i])) {
      snprintf(text, sizeof text, "%s: event %zu is %s, expected %s", label, i,
               got[i].str().c_str(),
               start + i < want.size() ? want[start + i].str().c_str() : "none");
      return text;
    }
  if (start + got.size() + tail < want.size()) {
    snprintf(text, sizeof text, "%s: %zu events from frame %zu, %zu frames sent", label,
             got.size(), start, want.size());
    return text;
  }
  return "";
}

// mapper decision against the decided action, for the frames that gave an event
std::string check_decisions(const std::vector<Event>& got, const std::vector<Event>& want,
                            const std::vector<int>& intended, const char* label) {
  char text[200];
  size_t start = SIZE_MAX;
  for (size_t s = 0; s < want.size(); s++)
    if (!got.empty() && want[s].mfas == got[0].mfas) {
      start = s;
      break;
    }
  if (start == SIZE_MAX) return "";
  for (size_t i = 0; i < got.size() && start + i < intended.size(); i++)
    if (got[i].action != intended[start + i]) {
      snprintf(text, sizeof text, "%s: frame with mfas %d decided %d, mapper did %d", label,
               got[i].mfas, got[i].action, intended[start + i]);
      return text;
    }
  return "";
}

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : dut(new Vdemap_tb(context)) {}
  ~Bench() { dut->final(); }

  void tick() {
    dut->clk = 1;
    dut->eval();
    cycle++;
    sample();
    dut->clk = 0;
    dut->eval();
  }

  void reset() {
    dut->rst_n = 0;
    dut->clk = 0;
    dut->mode_10g = 0;
    dut->bmp = 0;
    dut->clear = 0;
    dut->reference_drop = 0;
    dut->odu_valid = 0;
    dut->odu_word = 0;
    dut->odu_index = 0;
    dut->in_frame = 0;
    dut->oh_rd_addr = 0;
    dut->eval();
    for (int i = 0; i < 4; i++) tick();
    dut->rst_n = 1;
    for (int i = 0; i < 2; i++) tick();
  }

  void sample() {
    if (!capture) return;
    for (int l = 0; l < 4; l++) {
      if ((dut->wr_valid >> l) & 1) {
        uint32_t w = dut->wr_word[l];
        for (int b = 3; b >= 0; b--) capture->lane[l].push_back(uint8_t(w >> (8 * b)));
      }
      // a 10g frame gives an event before the multiframe count is locked, with no
      // frame number to match, so only events after the lock are kept
      if (event_valid(dut->odtu_event, l) && dut->mf_locked)
        capture->odtu[l].push_back(decode_event(dut->odtu_event, l));
      if (event_valid(dut->opu_event, l)) capture->opu[l].push_back(decode_event(dut->opu_event, l));
    }
    if (dut->mf_locked) seen_lock = true;
    if (seen_lock && !dut->mf_locked) lock_dropped = true;

    // a slip comes with the regain of its odu1 frame
    for (int l = 0; l < 4; l++) {
      bool framed = (dut->odu1_in_frame >> l) & 1;
      if ((dut->slip_valid >> l) & 1) {
        slips.push_back({l, int(int16_t(uint16_t(dut->slip_value >> (16 * l))))});
        if (!framed || framed_last[l]) slips_out_of_step++;
      }
      framed_last[l] = framed;
    }
    if (dut->mapping_taken) taken.push_back(cycle);
  }

  std::unique_ptr<Vdemap_tb> dut;
  Capture* capture = nullptr;
  bool seen_lock = false;
  bool lock_dropped = false;
  uint64_t cycle = 0;
  std::vector<Slip> slips;
  int slips_out_of_step = 0;
  bool framed_last[4] = {false, false, false, false};
  std::vector<uint64_t> taken;
};

std::vector<uint8_t> unstripe(const Capture& cap) {
  size_t words = SIZE_MAX;
  for (int l = 0; l < 4; l++) words = std::min(words, cap.lane[l].size() / 4);
  std::vector<uint8_t> stream(words * 16);
  for (size_t j = 0; j < words; j++)
    for (int b = 0; b < 4; b++)
      for (int l = 0; l < 4; l++) stream[16 * j + 4 * b + l] = cap.lane[l][4 * j + b];
  return stream;
}

// a 10g phase after a change of mapping must start with the first client byte
// of its first frame
void check_phase(Result& result, const Phase& phase, bool jc_errors, const Odu2Gen& gen,
                 const Capture& cap, const char* tag, bool exact_start) {
  std::string error;
  char label[64];
  size_t frame_bytes = size_t(4 * P);

  // client data
  if (phase.ten_g) {
    snprintf(label, sizeof label, "%s 10g", tag);
    error = check_stream(unstripe(cap), gen.client, exact_start ? 0 : 3 * frame_bytes, size_t(2 * C + 64),
                         label);
  } else
    for (int t = 0; t < 4 && error.empty(); t++) {
      snprintf(label, sizeof label, "%s channel %d", tag, t);
      error = check_stream(cap.lane[t], gen.trib[size_t(t)]->client, 5 * frame_bytes,
                           frame_bytes + size_t(C), label);
    }
  result.check("data", error);

  // events against the vote of the sent copies
  error.clear();
  for (int t = 0; t < 4 && error.empty(); t++) {
    if (phase.ten_g && t > 0) {
      if (!cap.odtu[t].empty()) error = "odtu event on a 10g slot other than 0";
      if (!cap.opu[t].empty()) error = "opu event in 10g mode";
      continue;
    }
    snprintf(label, sizeof label, "%s odtu %d", tag, t);
    error = check_events(cap.odtu[t], gen.expected[t], phase.ten_g ? 5 : 2, 0, label);
    if (!error.empty() || phase.ten_g) continue;
    snprintf(label, sizeof label, "%s opu %d", tag, t);
    error = check_events(cap.opu[t], gen.trib[size_t(t)]->expected, 4, 1, label);
  }
  if (phase.ten_g && error.empty() && !cap.opu[0].empty()) error = "opu event in 10g mode";
  result.check("events", error);

  // decisions against what the mapper did
  error.clear();
  for (int t = 0; t < 4 && error.empty(); t++) {
    snprintf(label, sizeof label, "%s odtu %d", tag, t);
    error = check_decisions(cap.odtu[t], gen.expected[t], gen.intended[t], label);
    if (!error.empty() || phase.ten_g) continue;
    snprintf(label, sizeof label, "%s opu %d", tag, t);
    error = check_decisions(cap.opu[t], gen.trib[size_t(t)]->expected,
                            gen.trib[size_t(t)]->intended, label);
  }
  result.check("decision", error);

  // every kind of justification was exercised
  std::set<std::string> seen, need;
  for (int t = 0; t < 4; t++) {
    std::string mapping = (phase.bmp_mask >> t) & 1 ? "bmp" : "amp";
    for (const Event& e : cap.odtu[t]) {
      seen.insert("odtu action " + std::to_string(e.action));
      if (e.invalid) seen.insert("odtu invalid");
      if (e.disagree) seen.insert("odtu disagree");
    }
    for (const Event& e : cap.opu[t]) {
      seen.insert(mapping + " action " + std::to_string(e.action));
      if (e.invalid) seen.insert(mapping + " invalid");
      if (e.disagree) seen.insert(mapping + " disagree");
    }
  }
  if (phase.ten_g && (phase.bmp_mask & 1))
    need = {"odtu action 0", "odtu invalid"};
  else if (phase.ten_g)
    need = {"odtu action 0", "odtu action 1", "odtu action 2", "odtu invalid"};
  else {
    need = {"odtu action 0", "odtu action 1", "odtu action 2", "odtu action 3"};
    if (phase.bmp_mask != 0xF) need.insert({"amp action 0", "amp action 1", "amp action 2", "amp invalid"});
    if (phase.bmp_mask != 0) need.insert({"bmp action 0", "bmp invalid"});
  }
  if (jc_errors) {
    need.insert("odtu disagree");
    if (!phase.ten_g && phase.bmp_mask != 0xF) need.insert("amp disagree");
    if (!phase.ten_g && phase.bmp_mask != 0) need.insert("bmp disagree");
  }
  error.clear();
  for (const std::string& kind : need)
    if (!seen.count(kind)) error += (error.empty() ? "never seen: " : ", ") + kind;
  result.check("kinds", error);
}

void run_case(VerilatedContext* context, const Case& test, Result& result, uint64_t seed) {
  Bench bench(context);
  bench.reset();
  Rng rng(seed);
  uint8_t mfas = uint8_t(rng.next());
  int frame = 0;
  std::vector<uint32_t> words;
  std::vector<std::unique_ptr<Odu2Gen>> gens;
  std::vector<std::unique_ptr<Capture>> caps;
  for (size_t p = 0; p < test.phases.size(); p++) caps.push_back(std::make_unique<Capture>());

  bench.dut->mode_10g = test.phases[0].ten_g;
  bench.dut->bmp = uint8_t(test.phases[0].bmp_mask);
  bench.capture = caps[0].get();

  // a 10g phase that follows a change of mapping alone, and the mapping_taken
  // pulses used so far
  size_t remap_to = 0;
  size_t taken_used = 0;

  for (size_t p = 0; p < test.phases.size(); p++) {
    const Phase& phase = test.phases[p];
    gens.push_back(std::make_unique<Odu2Gen>(phase.ten_g, phase.bmp_mask, test.jc_errors,
                                             test.mfas_errors, seed * 16 + p));
    Odu2Gen& gen = *gens.back();

    for (int f = 0; f < phase.frames; f++, frame++, mfas++) {
      gen.build(mfas, words);

      // A mode change clears the channels part way through the last frame, as
      // otn_core does. A change of mapping alone on a 10g port waits for
      // mapping_taken, and the channels are cleared two and three cycles
      // after it.
      bool switching = p + 1 < test.phases.size() && f == phase.frames - 1;
      bool remap = switching && phase.ten_g && test.phases[p + 1].ten_g && fault != "remap_at_write";
      bool switched = false;
      bool stepped = false;

      for (int w = 0; w < C;) {
        uint8_t clear = 0;
        uint8_t drop = bench.dut->mf_locked ? 0 : 0xF;
        bool change = switching && !switched && w == 2 * C / 3;
        if (change) {
          const Phase& after = test.phases[p + 1];
          switched = true;
          bench.dut->mode_10g = after.ten_g;
          bench.dut->bmp = uint8_t(after.bmp_mask);
          if (remap) {
            remap_to = p + 1;
          } else {
            clear = 0xF;
            drop = 0xF;
            bench.capture = nullptr;
          }
        }

        if (!stepped && w == C / 2) {
          stepped = true;
          for (const Step& step : test.steps) {
            if (step.frame != frame) continue;
            if (step.kind == SHIFT) gen.trib[size_t(step.channel)]->shift += step.value;
            if (step.kind == DROP) drop |= uint8_t(1 << step.channel);
            if (step.kind == CLEAR) clear |= uint8_t(1 << step.channel);
          }
        }

        if (remap_to && bench.taken.size() > taken_used) {
          uint64_t age = bench.cycle - bench.taken[taken_used];
          if (age == 1) bench.capture = nullptr;
          if (age == 2 || age == 3) clear = 0xF;
          if (age == 3) {
            bench.capture = caps[remap_to].get();
            remap_to = 0;
            taken_used++;
          }
        }

        bench.dut->clear = clear;
        bench.dut->reference_drop = drop;
        if (rng.chance(20)) {
          bench.dut->odu_valid = 0;
          bench.dut->odu_word = rng.next();
          bench.dut->odu_index = uint16_t(rng.next() & 0xFFF);
        } else {
          bench.dut->odu_valid = 1;
          bench.dut->odu_word = words[size_t(w)];
          bench.dut->odu_index = uint16_t(w);
          w++;
        }
        bench.dut->in_frame = frame > 0;
        bench.tick();
        if (change && !remap) bench.capture = caps[p + 1].get();
      }
    }
  }

  bench.dut->odu_valid = 0;
  for (int i = 0; i < 64; i++) bench.tick();
  bench.capture = nullptr;

  // a case with steps breaks the client streams on purpose and checks slips only
  size_t remaps = 0;
  for (size_t p = 0; p < test.phases.size(); p++) {
    char tag[32];
    bool after_remap = p > 0 && test.phases[p - 1].ten_g && test.phases[p].ten_g;
    remaps += after_remap;
    snprintf(tag, sizeof tag, "phase %zu", p);
    if (test.steps.empty())
      check_phase(result, test.phases[p], test.jc_errors, *gens[p], *caps[p], tag, after_remap);
  }

  std::string error;
  char text[160];
  for (int t = 0; t < 4 && error.empty(); t++) {
    std::vector<int> got, want;
    for (const Slip& slip : bench.slips)
      if (slip.channel == t) got.push_back(slip.value);
    for (const Slip& slip : test.slips)
      if (slip.channel == t) want.push_back(slip.value);
    if (fault == "slip_sign")
      for (int& value : want) value = -value;
    if (got != want) {
      std::string list;
      for (int value : got) list += " " + std::to_string(value);
      snprintf(text, sizeof text, "channel %d gave %zu slips (%s), expected %zu", t, got.size(),
               list.empty() ? " none" : list.c_str() + 1, want.size());
      error = text;
    }
  }
  if (error.empty() && bench.slips_out_of_step) {
    snprintf(text, sizeof text, "%d slips not in the cycle in which odu1_in_frame rises", bench.slips_out_of_step);
    error = text;
  }
  result.check("slips", error);

  error.clear();
  if (bench.taken.size() != remaps) {
    snprintf(text, sizeof text, "mapping_taken pulsed %zu times for %zu changes of the 10g mapping",
             bench.taken.size(), remaps);
    error = text;
  }
  result.check("mapping", error);

  error.clear();
  if (!bench.seen_lock) error = "multiframe never locked";
  else if (bench.lock_dropped) error = "multiframe lock dropped after acquisition";
  result.check("mf_locked", error);

  // psi by multiframe count and the last frame's overhead
  const Odu2Gen& last = *gens.back();
  error.clear();
  uint8_t count = uint8_t(mfas - 1);
  for (int back = 0; back < 64 && error.empty(); back++, count--) {
    bench.dut->oh_rd_addr = count;
    bench.tick();
    if (last.psi_sent[count] && bench.dut->oh_rd_data != last.psi[count]) {
      snprintf(text, sizeof text, "psi at %d is %02x, sent %02x", count, bench.dut->oh_rd_data,
               last.psi[count]);
      error = text;
    }
  }
  for (int a = 0; a < 64 && error.empty(); a++) {
    bench.dut->oh_rd_addr = uint16_t(256 + a);
    bench.tick();
    if (bench.dut->oh_rd_data != last.overhead[a]) {
      snprintf(text, sizeof text, "overhead row %d column %d is %02x, sent %02x", a / 16 + 1,
               a % 16 + 1, bench.dut->oh_rd_data, last.overhead[a]);
      error = text;
    }
  }
  result.check("oh_store", error);
}

}  // namespace

int main(int argc, char** argv) {
  std::string only;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("--fault=", 0) == 0) fault = arg.substr(8);
    else if (arg.rfind("--case=", 0) == 0) only = arg.substr(7);
    else if (arg.rfind("--seed=", 0) == 0) seed = strtoull(arg.c_str() + 7, nullptr, 0);
    else if (arg[0] != '+') {
      fprintf(stderr, "unknown argument %s\n", arg.c_str());
      return 2;
    }
  }

  static const std::set<std::string> faults = {"",         "njo_stuff", "pjo2_data",  "fixed_stuff",
                                               "jc_two",   "jc_column", "mfas_two",   "no_just",
                                               "psi_row",  "slip_sign", "odu1_shift", "remap_at_write"};
  if (!faults.count(fault)) {
    fprintf(stderr, "unknown fault %s\n", fault.c_str());
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  const std::vector<Case> cases = {
      {"trib_amp", {{false, 0x0, 200}}, false, false},
      {"trib_bmp", {{false, 0xA, 200}}, false, false},
      {"trib_jc_error", {{false, 0x6, 200}}, true, false},
      {"trib_mfas_error", {{false, 0x0, 200}}, false, true},
      {"10g_amp", {{true, 0x0, 120}}, false, false},
      {"10g_bmp", {{true, 0x1, 120}}, false, false},
      {"10g_errors", {{true, 0x0, 120}}, true, true},
      {"mode_change", {{false, 0x0, 100}, {true, 0x0, 60}, {false, 0x5, 100}}, true, false},
      {"10g_remap", {{true, 0x0, 60}, {true, 0x1, 60}, {true, 0x0, 60}}, false, false},
      {"trib_slip",
       {{false, 0x3, 200}},
       false,
       false,
       {{40, SHIFT, 0, 1},
        {40, SHIFT, 1, -2},
        {40, SHIFT, 2, 2 * C},
        {40, SHIFT, 3, 2 * C - 1},
        {90, DROP, 0, 0},
        {91, SHIFT, 0, 1},
        {130, CLEAR, 1, 0},
        {160, CLEAR, 2, 0},
        {160, SHIFT, 2, 3}},
       {{0, 1}, {1, -2}, {2, -2 * C}, {2, 3}, {3, 2 * C - 1}}},
  };

  int passed = 0, failed = 0, run = 0;
  for (size_t i = 0; i < cases.size(); i++) {
    if (!only.empty() && only != cases[i].name) continue;
    Result result;
    result.name = cases[i].name;
    run_case(context.get(), cases[i], result, seed * 1000 + i);
    passed += result.passed;
    failed += result.failed;
    run++;
  }
  if (run == 0) {
    fprintf(stderr, "no case named %s\n", only.c_str());
    failed++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
