#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "otn_model.h"

using namespace otn;

namespace {

int failures_in_test = 0;

#define CHECK(condition, ...)                          \
  do {                                                 \
    if (!(condition)) {                                \
      if (failures_in_test++ < 5) {                    \
        std::printf("  %s:%d: ", __FILE__, __LINE__);  \
        std::printf(__VA_ARGS__);                      \
        std::printf("\n");                             \
      }                                                \
    }                                                  \
  } while (0)

Config base_config(int payload_columns) {
  Config config;
  config.geometry.payload_columns = payload_columns;
  config.seed = 0x5eed;
  return config;
}

// corner offsets that stress the mappers most
void set_corner(Config& config, int port, double line, double odu1, double client) {
  config.line[port].ppm = line;
  for (int t = 0; t < 4; ++t) {
    config.odu1[4 * port + t].ppm = odu1;
    config.client[4 * port + t].ppm = client;
  }
}

struct Loopback {
  uint64_t bytes_checked[4] = {0, 0, 0, 0};
  uint64_t byte_mismatches = 0;
  uint64_t events_checked = 0;
  uint64_t event_mismatches = 0;
  uint64_t disagreements = 0;
  uint64_t first_mismatch = UINT64_MAX;
};

bool same_decision(const JcEvent& a, const JcEvent& b) {
  return a.code == b.code && a.action == b.action && a.mfas == b.mfas && a.frame == b.frame;
}

// runs tx into rx for a number of frames and compares what came out with the patterns and tx decisions
Loopback run_loopback(const Config& config, int port, uint64_t frames) {
  PortTransmitter tx(config, port);
  PortReceiver rx(config, port);
  Loopback result;
  uint64_t position = 0;
  for (uint64_t f = 0; f < frames; ++f) {
    const std::vector<uint8_t>& frame = tx.next_frame();
    rx.push_frame(frame.data(), position);
    position += frame.size();

    for (int t = 0; t < 4; ++t) {
      int channel = 4 * port + t;
      Queue<uint8_t>& bytes = rx.bytes(channel);
      while (!bytes.empty()) {
        uint64_t index = bytes.first();
        uint8_t value = bytes.pop();
        uint8_t expected;
        if (config.mode_10g[port])
          expected = tx.pattern(4 * port).byte(4 * index + static_cast<uint64_t>(t));
        else
          expected = tx.pattern(channel).byte(index);
        if (value != expected) {
          ++result.byte_mismatches;
          if (index < result.first_mismatch) result.first_mismatch = index;
        }
        ++result.bytes_checked[t];
      }
      for (int level = 0; level < 2; ++level) {
        Queue<JcEvent>& sent = tx.events(channel, static_cast<JcLevel>(level));
        Queue<JcEvent>& got = rx.events(channel, static_cast<JcLevel>(level));
        while (!sent.empty() && !got.empty()) {
          JcEvent a = sent.pop();
          JcEvent b = got.pop();
          ++result.events_checked;
          if (!same_decision(a, b) || b.invalid) ++result.event_mismatches;
          result.disagreements += b.disagree;
        }
      }
      tx.bytes(channel).clear();
    }
  }
  return result;
}

uint64_t total(const Loopback& result) {
  return result.bytes_checked[0] + result.bytes_checked[1] + result.bytes_checked[2] + result.bytes_checked[3];
}

// tests

void test_rates() {
  Geometry full;
  CHECK(f_nominal_2g5(full) == 834941642u, "f_nominal_2g5 %u", f_nominal_2g5(full));
  CHECK(f_nominal_10g(full) == 834941642u, "f_nominal_10g %u", f_nominal_10g(full));
  // bit rates at one eighth of the silicon rate
  CHECK(std::fabs(full.odu2_rate() * 8 - 239.0 / 237 * 9953.28e6 / 8) < 1e-3, "odu2 %f", full.odu2_rate() * 8);
  CHECK(std::fabs(full.odu1_rate() * 8 - 239.0 / 238 * 2488.32e6 / 8) < 1e-3, "odu1 %f", full.odu1_rate() * 8);
  CHECK(std::fabs(full.cbr2g5_rate() * 8 - 311.04e6) < 1e-3, "cbr2g5 %f", full.cbr2g5_rate() * 8);
  CHECK(std::fabs(full.cbr10g_rate() * 8 - 1244.16e6) < 1e-3, "cbr10g %f", full.cbr10g_rate() * 8);
  double slot_ppm = (full.slot_rate() / full.odu1_rate() - 1) * 1e6;
  CHECK(std::fabs(slot_ppm - 17.654) < 0.001, "slot %f ppm", slot_ppm);

  Geometry short_frame;
  short_frame.payload_columns = 240;
  double slot_short = (short_frame.slot_rate() / short_frame.odu1_rate() - 1) * 1e6;
  CHECK(std::fabs(slot_short - 17.654) < 0.001, "short slot %f ppm", slot_short);
  double word_2g5 = short_frame.word_rate_2g5() * 4294967296.0 / kCoreClockHz;
  CHECK(std::fabs(word_2g5 - f_nominal_2g5(short_frame)) <= 0.5, "short 2g5 %f", word_2g5);
  double word_10g = short_frame.word_rate_10g() * 4294967296.0 / kCoreClockHz;
  CHECK(std::fabs(word_10g - f_nominal_10g(short_frame)) <= 0.5, "short 10g %f", word_10g);
  CHECK(std::fabs(full.odu2_rate() / kLineEdgeHz - double(kOdu2BytesPerEdgeNum) / kOdu2BytesPerEdgeDen) < 1e-15,
        "bytes per edge");
}

void test_clock() {
  ClockOffset offset{15, 30, -20, 20};
  Clock clock(1e8, offset);
  double sum = 0;
  const double step = 1e-4;
  double low = 100, high = -100;
  for (int i = 0; i < 40000; ++i) {
    double t = (i + 0.5) * step;
    double ppm = clock.offset_at(t);
    low = std::min(low, ppm);
    high = std::max(high, ppm);
    sum += 1e8 * (1 + 1e-6 * ppm) * step;
  }
  CHECK(low >= -20 - 1e-9 && high <= 20 + 1e-9 && low < -19.9 && high > 19.9, "offset range %f %f", low, high);
  CHECK(std::fabs(clock.cycles_at(4.0) - sum) < 1e-2, "cycles %f against %f", clock.cycles_at(4.0), sum);
  for (double cycles : {1.0, 12345.5, 3.3e8}) {
    double t = clock.time_at(cycles);
    CHECK(std::fabs(clock.cycles_at(t) - cycles) < 1e-5, "inverse at %f", cycles);
  }
  Clock still(1e6, ClockOffset{-20, 0, -20, 20});
  CHECK(std::fabs(still.cycles_at(1.0) - (1e6 - 20)) < 1e-6, "static offset");
}

// tables typed in from the specification, "JC for CBR clients" and "JC for ODTU12"
void test_jc_tables() {
  struct Row {
    uint8_t code, action;
    bool invalid, njo, pjo1, pjo2;
  };
  const Row odtu[] = {{0, kActionNone, false, false, true, true},
                      {1, kActionNegative, false, true, true, true},
                      {2, kActionDoublePositive, false, false, false, false},
                      {3, kActionPositive, false, false, false, true}};
  const Row amp[] = {{0, kActionNone, false, false, true, false},
                     {1, kActionNegative, false, true, true, false},
                     {2, kActionNone, true, false, true, false},
                     {3, kActionPositive, false, false, false, false}};
  for (const Row& row : odtu) {
    for (bool bmp : {false, true}) {
      JcMeaning m = jc_meaning(JcLevel::kOdu2, false, bmp, row.code);
      CHECK(m.action == row.action && m.invalid == row.invalid && m.data[0] == row.njo && m.data[1] == row.pjo1 &&
                m.data[2] == row.pjo2,
            "ODTU12 code %d", row.code);
    }
  }
  for (const Row& row : amp) {
    for (JcLevel level : {JcLevel::kOdu2, JcLevel::kOpu1}) {
      JcMeaning m = jc_meaning(level, level == JcLevel::kOdu2, false, row.code);
      CHECK(m.action == row.action && m.invalid == row.invalid && m.data[0] == row.njo && m.data[1] == row.pjo1,
            "AMP code %d", row.code);
      JcMeaning b = jc_meaning(level, level == JcLevel::kOdu2, true, row.code);
      CHECK(b.action == kActionNone && b.invalid == (row.code != 0) && !b.data[0] && b.data[1], "BMP code %d",
            row.code);
    }
  }

  // vote and disagreement against a count per bit
  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b)
      for (int c = 0; c < 4; ++c) {
        int expected = 0;
        for (int bit = 0; bit < 2; ++bit) {
          int ones = ((a >> bit) & 1) + ((b >> bit) & 1) + ((c >> bit) & 1);
          if (ones >= 2) expected |= 1 << bit;
        }
        uint8_t voted = jc_vote(static_cast<uint8_t>(a | 0xFC), static_cast<uint8_t>(b), static_cast<uint8_t>(c));
        CHECK(voted == expected, "vote %d %d %d gave %d", a, b, c, voted);
        int differ = (a != expected) + (b != expected) + (c != expected);
        CHECK(jc_disagree(static_cast<uint8_t>(a), static_cast<uint8_t>(b), static_cast<uint8_t>(c), voted) == differ,
              "disagree %d %d %d", a, b, c);
        CHECK(differ <= 2, "three copies differ");
      }
}

void test_dpll() {
  const uint32_t nominal = 834941642u;
  Dpll dpll(DpllParams{nominal, kDpllKpDefault, kDpllKiDefault});
  dpll.enter_run();
  CHECK(dpll.freq() == nominal && dpll.average() == nominal && dpll.integrator() == 0, "entry");

  // worked by hand: p = 34360 * 6 / 4, acc = 4504 * 6, f = nominal + 51540 + 105
  CHECK(dpll.sample(1030) == 834993287u, "f after e = 6: %u", dpll.freq());
  CHECK(dpll.integrator() == 27024, "acc %d", dpll.integrator());
  CHECK(dpll.average() == 834942448u, "avg %u", dpll.average());
  // negative error, shifts round toward minus infinity
  CHECK(dpll.sample(1000) == 834735165u, "f after e = -24: %u", dpll.freq());
  CHECK(dpll.integrator() == -81072, "acc %d", dpll.integrator());
  CHECK(dpll.average() == 834939209u, "avg %u", dpll.average());

  // lock after 64 samples in a row with |e| <= 8, kept through 8 < |e| <= 64, lost above 64
  Dpll lock(DpllParams{nominal, 0, 0});
  lock.enter_run();
  for (int i = 0; i < 63; ++i) lock.sample(1024 + 8 - (i % 17));
  CHECK(!lock.locked(), "locked after 63");
  lock.sample(1016);
  CHECK(lock.locked(), "not locked after 64");
  lock.sample(1024 + 64);
  CHECK(lock.locked() && lock.lock_count() == 0, "|e| = 64 must keep lock and clear the count");
  lock.sample(1024 - 65);
  CHECK(!lock.locked(), "|e| = 65 must unlock");
  for (int i = 0; i < 63; ++i) lock.sample(1024);
  CHECK(!lock.locked(), "relocked early");

  // integrator saturation and frequency clamps
  Dpll saturate(DpllParams{nominal, kDpllKpDefault, kDpllKiDefault});
  saturate.enter_run();
  for (int i = 0; i < 600; ++i) saturate.sample(2048);
  CHECK(saturate.integrator() == INT32_MAX, "acc %d", saturate.integrator());
  Dpll high(DpllParams{0xFFFFFF00u, kDpllKpDefault, kDpllKiDefault});
  high.enter_run();
  CHECK(high.sample(2048) == 0xFFFFFFFFu, "clamp high %u", high.freq());
  Dpll low(DpllParams{10, kDpllKpDefault, kDpllKiDefault});
  low.enter_run();
  CHECK(low.sample(0) == 0, "clamp low %u", low.freq());

  // holdover word and integrator on re-entry
  Dpll hold(DpllParams{nominal, kDpllKpDefault, kDpllKiDefault});
  hold.enter_run();
  for (int i = 0; i < 10; ++i) hold.sample(1030);
  uint32_t average = hold.average();
  hold.leave_run();
  CHECK(hold.holdover() == average && !hold.locked(), "holdover");
  hold.enter_run();
  CHECK(hold.freq() == average && hold.average() == average, "re-entry f");
  CHECK(hold.integrator() == static_cast<int32_t>((static_cast<int64_t>(average) - nominal) * 256), "re-entry acc");
  Dpll far(DpllParams{100, kDpllKpDefault, kDpllKiDefault});
  far.enter_run();
  for (int i = 0; i < 200; ++i) far.sample(2048);
  far.leave_run();
  far.enter_run();
  CHECK(far.integrator() == INT32_MAX, "re-entry saturation %d", far.integrator());
}

void test_pattern() {
  ClientPattern pattern(7, 3);
  ClientPattern other(7, 4);
  uint8_t window[16];
  for (uint64_t position : {0ull, 1ull, 7ull, 8ull, 12345ull, 987654321ull, 55555555555ull}) {
    pattern.bytes(position, window, 16);
    for (int i = 0; i < 16; ++i) CHECK(window[i] == pattern.byte(position + i), "bytes at %llu", (unsigned long long)position);
    CHECK(pattern.locate(window) == static_cast<int64_t>(position), "locate %llu", (unsigned long long)position);
    CHECK(other.locate(window) == -1, "other client found %llu", (unsigned long long)position);
    window[9] ^= 0x10;
    CHECK(pattern.locate(window) == -1, "corrupted window found");
  }
}

void test_loopback(int payload_columns, uint64_t frames, bool dense) {
  for (int variant = 0; variant < 4; ++variant) {
    Config config = base_config(payload_columns);
    config.dense = dense;
    int port = variant;
    config.mode_10g[port] = variant >= 2;
    for (int t = 0; t < 4; ++t) config.bmp[4 * port + t] = (variant == 1 && t != 2) || variant == 3;
    if (variant % 2 == 0)
      set_corner(config, port, 20, -20, 20);
    else
      set_corner(config, port, -20, 20, -20);
    config.client[4 * port + 1].drift = 400;
    config.odu1[4 * port + 3].drift = -300;
    config.line[port].drift = 150;
    Loopback result = run_loopback(config, port, frames);
    uint64_t expected = frames * static_cast<uint64_t>(config.geometry.opu2_cbr_bytes()) * 9 / 10;
    CHECK(total(result) > expected, "variant %d only %llu bytes", variant, (unsigned long long)total(result));
    CHECK(result.byte_mismatches == 0, "variant %d P %d: %llu bytes differ, first at %llu", variant,
          payload_columns, (unsigned long long)result.byte_mismatches, (unsigned long long)result.first_mismatch);
    CHECK(result.disagreements == 0, "variant %d: disagreement without errors", variant);
    CHECK(result.events_checked >= frames && result.event_mismatches == 0, "variant %d: %llu of %llu events differ",
          variant, (unsigned long long)result.event_mismatches, (unsigned long long)result.events_checked);
  }
}

void test_loopback_short() { test_loopback(240, 3000, false); }
void test_loopback_short_dense() { test_loopback(240, 3000, true); }
void test_loopback_full() { test_loopback(3808, 48, true); }

// long-term rate of every mapper equals its client within a few bytes
void test_rate_tracking() {
  for (bool dense : {false, true}) {
    for (bool ten : {false, true}) {
      Config config = base_config(240);
      config.dense = dense;
      config.mode_10g[0] = ten;
      // channel 0 needs negative and channel 2 positive justification, channel 1 neither
      set_corner(config, 0, 20, -20, 20);
      config.client[1].ppm = -20;
      config.odu1[2].ppm = 20;
      config.client[2].ppm = -20;
      if (ten) config.client[0].ppm = -20;
      PortTransmitter tx(config, 0);
      const uint64_t frames = 6000;
      for (uint64_t f = 0; f < frames; ++f) tx.next_frame();
      double end = tx.byte_time(static_cast<double>(frames * config.geometry.frame_bytes()));
      for (int t = 0; t < (ten ? 1 : 4); ++t) {
        double rate = ten ? config.geometry.cbr10g_rate() : config.geometry.cbr2g5_rate();
        Clock client(rate, config.client[t]);
        // a tributary maps whole ODU1 frames ahead of the slot, so it is compared at its last frame end
        double when = end;
        if (!ten) {
          Clock odu1(config.geometry.odu1_rate(), config.odu1[t]);
          when = odu1.time_at(static_cast<double>(tx.events(t, JcLevel::kOpu1).end()) * config.geometry.frame_bytes());
        }
        double arrived = client.cycles_at(when);
        double sent = static_cast<double>(tx.bytes_mapped(t));
        CHECK(std::fabs(arrived - sent) < 4, "dense %d 10G %d channel %d: arrived %.1f mapped %.0f", dense, ten, t,
              arrived, sent);
      }
      if (!ten) {
        // net ODTU12 justification follows the ODU1 offset against its slot
        const JcCounters& c = tx.counters(0, JcLevel::kOdu2);
        double net = double(c.negative) - double(c.positive) - 2.0 * double(c.double_positive);
        Clock odu1(config.geometry.odu1_rate(), config.odu1[0]);
        double expected = odu1.cycles_at(end) - double(frames) * config.geometry.payload_columns;
        CHECK(std::fabs(net - expected) < 4, "dense %d ODTU12 net %.0f expected %.1f", dense, net, expected);
      }
    }
  }
}

void test_dense_odtu() {
  Config config = base_config(240);
  config.dense = true;
  set_corner(config, 0, 20, -20, 20);
  config.odu1[1].ppm = 20;
  config.line[0].ppm = -20;
  PortTransmitter tx(config, 0);
  PortReceiver rx(config, 0);
  for (int f = 0; f < 4000; ++f) rx.push_frame(tx.next_frame().data());
  for (int t = 0; t < 4; ++t) {
    const JcCounters& c = tx.counters(t, JcLevel::kOdu2);
    CHECK(c.double_positive > 10 && c.positive > 10 && c.negative > 10, "channel %d ODTU12: -%llu +%llu ++%llu", t,
          (unsigned long long)c.negative, (unsigned long long)c.positive, (unsigned long long)c.double_positive);
    const JcCounters& r = rx.counters(t, JcLevel::kOdu2);
    CHECK(r.double_positive == c.double_positive && r.positive == c.positive && r.negative == c.negative,
          "rx counters differ on channel %d", t);
    Queue<JcEvent>& events = tx.events(t, JcLevel::kOdu2);
    uint64_t idle = 0;
    while (!events.empty()) idle += events.pop().action == kActionNone;
    CHECK(idle == 0, "channel %d: %llu opportunities without justification", t, (unsigned long long)idle);
    Queue<JcEvent>& opu = tx.events(t, JcLevel::kOpu1);
    uint64_t opu_idle = 0;
    while (!opu.empty()) opu_idle += opu.pop().action == kActionNone;
    CHECK(opu_idle == 0, "channel %d: %llu OPU1 frames without justification", t, (unsigned long long)opu_idle);
  }

  // the receiver follows every +2 of the dense mapper
  Loopback loop = run_loopback(config, 0, 2000);
  CHECK(loop.byte_mismatches == 0 && loop.event_mismatches == 0, "dense loopback failed");
}

// ODTU12 +2 at the -57.7 ppm corner with full frames, where one slot can repeat +2 in consecutive
// multiframes. Short frames drift only 0.06 bytes per multiframe, which never allows that.
void test_double_positive() {
  Config config = base_config(3808);
  config.dense = true;
  set_corner(config, 0, 20, -20, 20);
  const int c = config.geometry.columns();
  const int frames = 800;

  // mapper side
  std::vector<uint64_t> doubles;
  uint64_t stuff_bad = 0, longest_run = 0, run = 0, slot_repeats = 0;
  {
    PortTransmitter tx(config, 0);
    std::array<bool, 4> last_double{};
    for (int f = 0; f < frames; ++f) {
      const std::vector<uint8_t>& frame = tx.next_frame();
      const uint8_t* row4 = frame.data() + 3 * c;
      int phase = f & 3;
      bool twice = frame[15] == 2 && frame[c + 15] == 2 && frame[2 * c + 15] == 2;
      if (twice) {
        doubles.push_back(static_cast<uint64_t>(f));
        stuff_bad += row4[15] != 0 || row4[16 + phase] != 0 || row4[20 + phase] != 0;
        slot_repeats += last_double[static_cast<size_t>(phase)];
      }
      last_double[static_cast<size_t>(phase)] = twice;
      run = twice ? run + 1 : 0;
      longest_run = std::max(longest_run, run);
    }
  }
  CHECK(doubles.size() > static_cast<size_t>(frames) / 5, "only %zu +2 frames in %d", doubles.size(), frames);
  CHECK(stuff_bad == 0, "%llu +2 frames with a data byte in NJO, PJO1 or PJO2", (unsigned long long)stuff_bad);
  CHECK(longest_run >= 4, "longest run of +2 frames %llu", (unsigned long long)longest_run);
  CHECK(slot_repeats > 0, "no slot sent +2 in two multiframes in a row");
  if (doubles.size() < 10) return;

  // one corrupted copy, every copy and every wrong value
  Config one = config;
  for (size_t i = 0; i < doubles.size() && i < 90; ++i) {
    uint64_t f = doubles[i];
    const uint8_t wrong[3] = {0, 1, 3};
    one.jc_errors.push_back({JcLevel::kOdu2, static_cast<int>(f & 3), f, static_cast<uint8_t>(1 << (i % 3)),
                             wrong[(i / 3) % 3]});
  }
  Loopback clean = run_loopback(one, 0, frames);
  CHECK(clean.byte_mismatches == 0 && clean.event_mismatches == 0, "one copy changed %llu bytes, %llu decisions",
        (unsigned long long)clean.byte_mismatches, (unsigned long long)clean.event_mismatches);
  CHECK(clean.disagreements == one.jc_errors.size(), "%llu disagreements for %zu errors",
        (unsigned long long)clean.disagreements, one.jc_errors.size());

  // two copies corrupted alike change the decision
  const JcLevel level = JcLevel::kOdu2;
  const uint64_t f = doubles[5];
  const int channel = static_cast<int>(f & 3);
  const int span = static_cast<int>(f) + 120;
  for (uint8_t value : {0, 1, 3}) {
    Config two = config;
    two.jc_errors.push_back({level, channel, f, 0x6, value});
    PortTransmitter tx(two, 0);
    PortReceiver rx(two, 0);
    for (int n = 0; n < span; ++n) rx.push_frame(tx.next_frame().data());
    Queue<JcEvent>& sent = tx.events(channel, level);
    Queue<JcEvent>& got = rx.events(channel, level);
    int changed = 0;
    while (!sent.empty() && !got.empty()) {
      JcEvent a = sent.pop();
      JcEvent b = got.pop();
      if (a.frame != f) continue;
      ++changed;
      JcMeaning expected = jc_meaning(level, false, false, value);
      CHECK(a.code == 2 && b.code == value && b.action == expected.action && b.disagree == 1,
            "value %d: sent %d voted %d action %d disagree %d", value, a.code, b.code, b.action, b.disagree);
    }
    CHECK(changed == 1, "value %d: no decision at frame %llu", value, (unsigned long long)f);
    CHECK(rx.odu1_frame_losses(channel) == 1, "value %d: ODU1 frame lost %llu times", value,
          (unsigned long long)rx.odu1_frame_losses(channel));
    Loopback loop = run_loopback(two, 0, static_cast<uint64_t>(span));
    CHECK(loop.byte_mismatches > 0, "value %d: client unchanged after a changed +2", value);
  }
}

// every legal justification at random: all pairs of decisions in one slot, still bit-exact
const char* action_name(uint8_t action) {
  static const char* names[] = {"0", "-1", "+1", "+2"};
  return names[action & 3];
}

void test_random_justify() {
  struct Variant {
    int payload_columns;
    bool ten;
    double line, odu1, client;
    uint64_t frames;
  };
  const Variant variants[] = {
      {240, false, 20, -20, 20, 4000}, {240, false, -20, 20, -20, 4000}, {3808, false, 20, -20, 20, 400},
      {240, true, 20, 0, -20, 4000},   {240, true, -20, 0, 20, 4000},
  };
  uint64_t odtu_pairs[4][4] = {}, opu1_pairs[4][4] = {}, opu2_pairs[4][4] = {};
  uint64_t odtu_decisions = 0;

  for (const Variant& v : variants) {
    Config config = base_config(v.payload_columns);
    config.random_justify = true;
    config.dense = true;
    config.mode_10g[0] = v.ten;
    set_corner(config, 0, v.line, v.odu1, v.client);
    config.client[1].drift = 400;

    // decisions of the mapper per slot and level
    PortTransmitter tx(config, 0);
    for (uint64_t f = 0; f < v.frames; ++f) tx.next_frame();
    double end = tx.byte_time(static_cast<double>(v.frames * config.geometry.frame_bytes()));
    for (int t = 0; t < (v.ten ? 1 : 4); ++t) {
      for (int level = 0; level < 2; ++level) {
        if (v.ten && level == 1) continue;
        Queue<JcEvent>& events = tx.events(t, static_cast<JcLevel>(level));
        uint64_t (*pairs)[4] = v.ten ? opu2_pairs : level == 0 ? odtu_pairs : opu1_pairs;
        int last = -1;
        while (!events.empty()) {
          JcEvent event = events.pop();
          CHECK(!event.invalid, "slot %d level %d: invalid code %d", t, level, event.code);
          if (level == 0 && !v.ten) ++odtu_decisions;
          if (last >= 0) ++pairs[last][event.action & 3];
          last = event.action & 3;
        }
      }

      // the backlog stays bounded, so the mapped rate follows the client
      double rate = v.ten ? config.geometry.cbr10g_rate() : config.geometry.cbr2g5_rate();
      Clock client(rate, config.client[t]);
      double when = end;
      if (!v.ten) {
        Clock odu1(config.geometry.odu1_rate(), config.odu1[t]);
        when = odu1.time_at(static_cast<double>(tx.events(t, JcLevel::kOpu1).end()) * config.geometry.frame_bytes());
      }
      double arrived = client.cycles_at(when);
      double sent = static_cast<double>(tx.bytes_mapped(t));
      CHECK(std::fabs(arrived - sent) < 4, "P %d 10G %d channel %d: arrived %.1f mapped %.0f", v.payload_columns,
            v.ten, t, arrived, sent);
    }

    // the receiver follows every sequence
    Loopback loop = run_loopback(config, 0, v.frames);
    CHECK(loop.byte_mismatches == 0, "P %d 10G %d: %llu bytes differ, first at %llu", v.payload_columns, v.ten,
          (unsigned long long)loop.byte_mismatches, (unsigned long long)loop.first_mismatch);
    CHECK(loop.event_mismatches == 0 && loop.disagreements == 0, "P %d 10G %d: %llu of %llu decisions differ",
          v.payload_columns, v.ten, (unsigned long long)loop.event_mismatches,
          (unsigned long long)loop.events_checked);
    CHECK(total(loop) > v.frames * static_cast<uint64_t>(config.geometry.opu2_cbr_bytes()) * 9 / 10,
          "P %d 10G %d: only %llu bytes", v.payload_columns, v.ten, (unsigned long long)total(loop));
  }

  // the ODTU12 sequences that the phase-following mapper never sends, and every other pair
  CHECK(odtu_pairs[kActionDoublePositive][kActionNone] > 0, "no +2 then 0 in one slot");
  CHECK(odtu_pairs[kActionNone][kActionDoublePositive] > 0, "no 0 then +2 in one slot");
  CHECK(odtu_pairs[kActionNegative][kActionDoublePositive] > 0, "no -1 then +2 in one slot");
  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b) {
      CHECK(odtu_pairs[a][b] > 0, "ODTU12 %s then %s never sent", action_name(static_cast<uint8_t>(a)),
            action_name(static_cast<uint8_t>(b)));
      if (a == kActionDoublePositive || b == kActionDoublePositive) continue;
      CHECK(opu1_pairs[a][b] > 0, "OPU1 %s then %s never sent", action_name(static_cast<uint8_t>(a)),
            action_name(static_cast<uint8_t>(b)));
      CHECK(opu2_pairs[a][b] > 0, "OPU2 %s then %s never sent", action_name(static_cast<uint8_t>(a)),
            action_name(static_cast<uint8_t>(b)));
    }
  std::printf("  ODTU12 +2 then 0: %llu, 0 then +2: %llu, -1 then +2: %llu in %llu opportunities\n",
              (unsigned long long)odtu_pairs[kActionDoublePositive][kActionNone],
              (unsigned long long)odtu_pairs[kActionNone][kActionDoublePositive],
              (unsigned long long)odtu_pairs[kActionNegative][kActionDoublePositive], (unsigned long long)odtu_decisions);
}

void test_one_copy() {
  for (bool ten : {false, true}) {
    Config config = base_config(240);
    config.dense = true;
    config.mode_10g[1] = ten;
    set_corner(config, 1, 20, -20, 20);
    uint64_t injected = 0;
    for (int i = 0; i < 60; ++i) {
      int t = ten ? 0 : i % 4;
      uint64_t frame = 40 + 16 * static_cast<uint64_t>(i) + static_cast<uint64_t>(t);
      config.jc_errors.push_back({JcLevel::kOdu2, 4 + t, frame, static_cast<uint8_t>(1 << (i % 3)),
                                  static_cast<uint8_t>((i * 7 + 1) & 3)});
      if (!ten) config.jc_errors.push_back({JcLevel::kOpu1, 4 + t, 5 + static_cast<uint64_t>(i) / 4,
                                             static_cast<uint8_t>(1 << ((i + 1) % 3)), static_cast<uint8_t>(i & 3)});
      ++injected;
    }
    PortTransmitter tx(config, 1);
    PortReceiver rx(config, 1);
    for (int f = 0; f < 1200; ++f) rx.push_frame(tx.next_frame().data());
    uint64_t odu_disagree = 0, opu_disagree = 0;
    for (int t = 0; t < 4; ++t) {
      odu_disagree += rx.counters(4 + t, JcLevel::kOdu2).disagree;
      opu_disagree += rx.counters(4 + t, JcLevel::kOpu1).disagree;
    }
    // some corrupted values equal the sent code and do not disagree
    CHECK(odu_disagree > injected / 2 && odu_disagree <= injected, "10G %d: %llu ODU2 disagreements",
          ten, (unsigned long long)odu_disagree);
    if (!ten) CHECK(opu_disagree > injected / 2, "%llu OPU1 disagreements", (unsigned long long)opu_disagree);
    Loopback loop = run_loopback(config, 1, 1200);
    CHECK(loop.byte_mismatches == 0, "10G %d: one copy changed %llu bytes", ten, (unsigned long long)loop.byte_mismatches);
    CHECK(loop.event_mismatches == 0, "10G %d: one copy changed a decision", ten);
    CHECK(loop.disagreements == odu_disagree + opu_disagree, "10G %d: disagreements not on the events", ten);
  }
}

void test_two_copies() {
  struct Case {
    bool ten;
    JcLevel level;
  };
  for (Case c : {Case{true, JcLevel::kOdu2}, Case{false, JcLevel::kOpu1}, Case{false, JcLevel::kOdu2}}) {
    Config config = base_config(240);
    config.mode_10g[2] = c.ten;
    int channel = 9;
    if (c.ten) channel = 8;
    // nominal offsets and normal mode send code 00 at this frame, so 01 is a change
    uint64_t frame = c.level == JcLevel::kOpu1 ? 20 : 201;
    config.jc_errors.push_back({c.level, channel, frame, 0x5, 1});
    PortTransmitter tx(config, 2);
    PortReceiver rx(config, 2);
    for (int f = 0; f < 600; ++f) rx.push_frame(tx.next_frame().data());
    Queue<JcEvent>& sent = tx.events(channel, c.level);
    Queue<JcEvent>& got = rx.events(channel, c.level);
    int changed = 0;
    while (!sent.empty() && !got.empty()) {
      JcEvent a = sent.pop();
      JcEvent b = got.pop();
      if (a.frame != frame) {
        CHECK(b.code == a.code && b.disagree == 0, "frame %llu changed", (unsigned long long)a.frame);
        continue;
      }
      ++changed;
      CHECK(a.code == 0 && b.code == 1 && b.action == kActionNegative && b.disagree == 1,
            "level %d: sent %d voted %d action %d disagree %d", static_cast<int>(c.level), a.code, b.code, b.action,
            b.disagree);
    }
    CHECK(changed == 1, "no decision at frame %llu", (unsigned long long)frame);
    CHECK(rx.counters(channel, c.level).disagree == 1, "disagreements %llu",
          (unsigned long long)rx.counters(channel, c.level).disagree);
    Loopback loop = run_loopback(config, 2, 600);
    CHECK(loop.byte_mismatches > 0, "level %d: client stream unchanged after a changed decision", static_cast<int>(c.level));
    if (c.level == JcLevel::kOdu2 && !c.ten) CHECK(rx.odu1_frame_losses(channel) == 1, "ODU1 frame not lost once");
  }
}

void test_mfas_error() {
  Config config = base_config(240);
  config.dense = true;
  set_corner(config, 3, 20, -20, 20);
  for (uint64_t frame : {9ull, 30ull, 31ull + 2, 100ull, 101ull + 3, 257ull}) config.mfas_errors.push_back({3, frame, 0x01});
  PortTransmitter tx(config, 3);
  PortReceiver rx(config, 3);
  uint64_t seen = 0;
  for (int f = 0; f < 400; ++f) {
    const std::vector<uint8_t>& frame = tx.next_frame();
    if (frame[6] != static_cast<uint8_t>(f)) ++seen;
    rx.push_frame(frame.data());
  }
  CHECK(seen == config.mfas_errors.size(), "%llu MFAS errors sent", (unsigned long long)seen);
  CHECK(rx.mf_reloads() == 0 && rx.mf_locked(), "counter reloaded %llu times", (unsigned long long)rx.mf_reloads());
  Loopback loop = run_loopback(config, 3, 400);
  CHECK(loop.byte_mismatches == 0 && loop.event_mismatches == 0, "single MFAS errors moved a justification");

  // two in a row reload the counter
  Config twice = base_config(240);
  twice.mfas_errors.push_back({0, 50, 0x01});
  twice.mfas_errors.push_back({0, 51, 0x01});
  PortTransmitter tx2(twice, 0);
  PortReceiver rx2(twice, 0);
  for (int f = 0; f < 52; ++f) rx2.push_frame(tx2.next_frame().data());
  CHECK(rx2.mf_reloads() == 1 && !rx2.mf_locked(), "double error did not reload");
  for (int f = 0; f < 2; ++f) rx2.push_frame(tx2.next_frame().data());
  CHECK(rx2.mf_reloads() == 2 && !rx2.mf_locked(), "counter not reloaded back");
  for (int f = 0; f < 2; ++f) rx2.push_frame(tx2.next_frame().data());
  CHECK(rx2.mf_locked(), "counter did not relock");
}

// five errored ODU1 FAS in a row take one tributary out of frame, four do not
void test_odu1_fas_error() {
  Config config = base_config(240);
  config.dense = true;
  set_corner(config, 1, 20, -20, 20);
  for (uint64_t frame = 10; frame < 14; ++frame) config.odu1_fas_errors.push_back({5, frame, 0x10, 2});
  PortTransmitter tx(config, 1);
  PortReceiver rx(config, 1);
  auto run = [&](int frames) {
    for (int f = 0; f < frames; ++f) rx.push_frame(tx.next_frame().data());
  };
  run(140);
  for (int t = 0; t < 4; ++t)
    CHECK(rx.odu1_frame_losses(4 + t) == 0 && rx.odu1_in_frame(4 + t), "channel %d lost its ODU1 after four errors", 4 + t);

  uint64_t first = tx.add_odu1_fas_errors(5, 5, 4, 0x01);
  CHECK(first >= 30, "next ODU1 frame %llu", (unsigned long long)first);
  uint64_t before = rx.bytes(5).end();
  run(4 * 6);
  CHECK(rx.odu1_frame_losses(5) == 1, "%llu ODU1 losses after five errors", (unsigned long long)rx.odu1_frame_losses(5));
  CHECK(!rx.breaks(5).empty() && rx.breaks(5).front() >= before, "no stream break recorded");
  if (rx.breaks(5).empty()) return;
  run(4 * 12);
  CHECK(rx.odu1_in_frame(5), "ODU1 of channel 5 not in frame again");
  for (int t : {0, 2, 3}) CHECK(rx.odu1_frame_losses(4 + t) == 0, "channel %d lost its ODU1", 4 + t);

  // every channel's bytes follow its pattern, and channel 5 again after the break
  for (int t = 0; t < 4; ++t) {
    int channel = 4 + t;
    Queue<uint8_t>& bytes = rx.bytes(channel);
    std::vector<uint8_t> got;
    for (size_t i = 0; i < bytes.size(); ++i) got.push_back(bytes[i]);
    uint64_t cut = channel == 5 ? rx.breaks(5).front() - bytes.first() : got.size();
    uint64_t mismatches = 0;
    for (uint64_t i = 0; i < cut; ++i) mismatches += got[i] != tx.pattern(channel).byte(bytes.first() + i);
    CHECK(mismatches == 0, "channel %d: %llu bytes differ", channel, (unsigned long long)mismatches);
    if (channel != 5) continue;
    CHECK(got.size() > cut + 4096, "channel 5: %zu bytes after the break", got.size() - static_cast<size_t>(cut));
    int64_t place = tx.pattern(5).locate(got.data() + cut);
    CHECK(place >= 0, "channel 5: bytes after the break not in the pattern");
    for (uint64_t i = cut; place >= 0 && i < got.size(); ++i)
      mismatches += got[i] != tx.pattern(5).byte(static_cast<uint64_t>(place) + i - cut);
    CHECK(mismatches == 0, "channel 5: %llu bytes differ after the break", (unsigned long long)mismatches);
  }

  // errors of a 10G port are ignored, ODU2 errors go in from the next frame
  Config tenG = base_config(240);
  tenG.mode_10g[2] = true;
  PortTransmitter tx10(tenG, 2);
  tx10.next_frame();
  CHECK(tx10.add_odu1_fas_errors(8, 5, 0, 1) == 0, "ODU1 errors on a 10G port");
  CHECK(tx10.add_fas_errors(2, 3, 0x40) == 1 && tx10.add_mfas_errors(1, 0x80) == 1, "first errored frame");
  for (int f = 1; f < 4; ++f) {
    const std::vector<uint8_t>& frame = tx10.next_frame();
    bool fas_bad = frame[3] != 0x28;
    bool mfas_bad = frame[6] != static_cast<uint8_t>(f);
    CHECK(fas_bad == (f <= 2) && mfas_bad == (f == 1), "frame %d: FAS %02x MFAS %02x", f, frame[3], frame[6]);
  }
}

// The carrier of an OPU1 decision is the ODU2 frame whose slot bytes hold the
// JC3 byte of that ODU1 frame. The slot carries P bytes per ODU2 frame, one
// more for a negative and one or two fewer for a positive justification of
// its own multiframe phase.
void test_carrier() {
  Config config = base_config(240);
  config.random_justify = true;
  set_corner(config, 0, -20, 20, -20);
  const Geometry& g = config.geometry;
  PortTransmitter tx(config, 0);
  PortReceiver rx(config, 0);
  std::array<std::vector<uint64_t>, 4> slot_end;  // slot bytes up to the end of each ODU2 frame
  std::array<uint64_t, 4> checked{};
  for (uint64_t f = 0; f < 400; ++f) {
    rx.push_frame(tx.next_frame().data());
    for (int t = 0; t < 4; ++t) slot_end[t].push_back((slot_end[t].empty() ? 0 : slot_end[t].back()) + g.payload_columns);
    Queue<JcEvent>& server = rx.events(f & 3, JcLevel::kOdu2);
    while (!server.empty()) {
      JcEvent event = server.pop();
      CHECK(event.carrier == event.frame, "ODTU12 decision of frame %llu carried in frame %llu",
            (unsigned long long)event.frame, (unsigned long long)event.carrier);
      int change = event.action == kActionNegative ? 1 : event.action == kActionPositive ? -1
                   : event.action == kActionDoublePositive ? -2 : 0;
      slot_end[event.mfas & 3][event.frame] += static_cast<uint64_t>(change);
    }
    for (int t = 0; t < 4; ++t) {
      Queue<JcEvent>& opu = rx.events(t, JcLevel::kOpu1);
      while (!opu.empty()) {
        JcEvent event = opu.pop();
        uint64_t jc3 = event.frame * static_cast<uint64_t>(g.frame_bytes()) + 2 * static_cast<uint64_t>(g.columns()) + 15;
        uint64_t expected = 0;
        while (slot_end[t][expected] <= jc3) ++expected;
        CHECK(event.carrier == expected, "channel %d: OPU1 decision of ODU1 frame %llu carried in frame %llu, JC3 "
              "lies in frame %llu", t, (unsigned long long)event.frame, (unsigned long long)event.carrier,
              (unsigned long long)expected);
        ++checked[t];
      }
    }
  }
  for (int t = 0; t < 4; ++t) CHECK(checked[t] > 80, "channel %d: %llu OPU1 decisions", t, (unsigned long long)checked[t]);
}

// parameter changes, saturation both ways and the low clamp under a held fill error
void test_dpll_limits() {
  const uint32_t nominal = 736739118u;
  const uint32_t offset = 18200000u;
  Dpll dpll(DpllParams{nominal, 131071, 131071});
  dpll.enter_run();
  dpll.set_params(DpllParams{nominal + offset, 131071, 131071});
  // p = 131071 * -300 / 4 rounded down, acc = 131071 * -300
  CHECK(dpll.sample(724) == nominal + offset - 9830325 - 153599, "f after a nominal change %u", dpll.freq());
  CHECK(!dpll.saturated() && !dpll.clamped(), "limits at -300");
  int samples = 0;
  while (!dpll.saturated() && samples < 100) {
    dpll.sample(724);
    ++samples;
  }
  CHECK(dpll.integrator() == INT32_MIN && samples < 60, "acc %d after %d samples", dpll.integrator(), samples);
  CHECK(dpll.freq() == nominal + offset - 9830325 - 8388608, "f with acc at its floor %u", dpll.freq());
  dpll.set_params(DpllParams{0, 131071, 131071});
  CHECK(dpll.sample(724) == 0 && dpll.clamped() && dpll.saturated(), "low clamp %u", dpll.freq());
  dpll.set_params(DpllParams{nominal, 131071, 131071});
  dpll.sample(1400);
  CHECK(!dpll.saturated() && !dpll.clamped() && dpll.integrator() == INT32_MIN + 131071 * 376, "recovery acc %d",
        dpll.integrator());

  // entry to run takes the holdover word against the nominal word in force
  Dpll high(DpllParams{nominal, 131071, 131071});
  high.enter_run();
  high.leave_run();
  high.set_params(DpllParams{nominal - offset, 131071, 131071});
  high.enter_run();
  CHECK(high.integrator() == INT32_MAX && high.freq() == nominal, "entry acc %d f %u", high.integrator(), high.freq());
  high.sample(1300);
  CHECK(high.saturated() && high.integrator() == INT32_MAX, "high saturation %d", high.integrator());
  high.sample(1024);
  CHECK(!high.saturated(), "saturation flag at e = 0");
}

void test_frame_layout() {
  for (bool ten : {false, true}) {
    for (int p : {240, 3808}) {
      Config config = base_config(p);
      config.mode_10g[0] = ten;
      config.bmp[0] = true;
      config.mfas_start[0] = 254;
      config.fas_errors.push_back({0, 3, 0x40, 4});
      PortTransmitter tx(config, 0);
      PortReceiver rx(config, 0);
      const int c = config.geometry.columns();
      for (int f = 0; f < 6; ++f) {
        const std::vector<uint8_t>& frame = tx.next_frame();
        rx.push_frame(frame.data());
        CHECK(frame.size() == static_cast<size_t>(4 * c), "frame size");
        uint8_t mfas = static_cast<uint8_t>(254 + f);
        CHECK(frame[6] == mfas, "MFAS %d at frame %d", frame[6], f);
        const uint8_t fas[6] = {0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28};
        for (int i = 0; i < 6; ++i) {
          uint8_t expected = fas[i] ^ ((f == 3 && i == 4) ? 0x40 : 0);
          CHECK(frame[i] == expected, "FAS byte %d frame %d", i, f);
        }
        uint8_t psi = frame[3 * c + 14];
        if (mfas == 0) CHECK(psi == (ten ? 0x03 : 0x20), "PT %02x", psi);
        if (ten) {
          // fixed stuff, G.709 columns 1905 to 1920 at full size
          for (int row = 0; row < 4; ++row)
            for (int col = p / 2 + 1; col <= p / 2 + 16; ++col) CHECK(frame[row * c + col - 1] == 0, "stuff column %d", col);
          if (p == 3808) CHECK((p / 2 + 1) == 1905 && ((p / 2) % 4) == 0, "stuff columns");
        }
      }
      CHECK(rx.fas_errors() == 1, "FAS errors %llu", (unsigned long long)rx.fas_errors());
    }
  }
}

// stuff bytes are zero, so the justification positions can be read from the frames alone
void test_justification_bytes() {
  for (bool ten : {false, true}) {
    Config config = base_config(240);
    config.dense = true;
    config.mode_10g[0] = ten;
    set_corner(config, 0, 20, -20, 20);
    PortTransmitter tx(config, 0);
    const int c = config.geometry.columns();
    uint64_t data = 0, data_zero = 0, stuff = 0, stuff_bad = 0;
    auto expect = [&](uint8_t value, bool is_data) {
      if (is_data) {
        ++data;
        data_zero += value == 0;
      } else {
        ++stuff;
        stuff_bad += value != 0;
      }
    };
    for (int f = 0; f < 400; ++f) {
      const std::vector<uint8_t>& frame = tx.next_frame();
      uint8_t code = frame[15];
      CHECK(frame[c + 15] == code && frame[2 * c + 15] == code && code <= 3, "JC copies at frame %d", f);
      const uint8_t* row4 = frame.data() + 3 * c;
      if (ten) {
        expect(row4[15], code == 1);
        expect(row4[16], code != 3);
        continue;
      }
      int phase = f & 3;
      expect(row4[15], code == 1);
      expect(row4[16 + phase], code == 0 || code == 1);
      expect(row4[20 + phase], code != 2);
      for (int t = 0; t < 4; ++t)
        if (t != phase) expect(row4[16 + t], true);
    }
    CHECK(stuff > 100 && stuff_bad == 0, "10G %d: %llu of %llu stuff bytes not zero", ten, (unsigned long long)stuff_bad,
          (unsigned long long)stuff);
    // slot data includes the mostly zero ODU1 overhead
    CHECK(data > 100 && data_zero * 10 < data, "10G %d: %llu of %llu data bytes zero", ten,
          (unsigned long long)data_zero, (unsigned long long)data);
  }
}

// line lanes through the lane decoder, deskewed on markers, against the ODU2 stream
void test_lane_round_trip() {
  Config config = base_config(240);
  config.dense = true;
  config.lane_skew[1] = {0, 5, 127, 40};
  config.lane_bit_delay[1] = {0, 7, 35, 18};
  config.frame_offset[1] = 3;
  set_corner(config, 1, -20, 20, -20);
  LinePort port(config, 1);
  PortTransmitter reference(config, 1);
  std::vector<uint8_t> stream(3, 0);

  LaneDecoder decoders[4];
  std::vector<Block> blocks[4];
  uint8_t nibble[4] = {0, 0, 0, 0};
  const uint64_t edges = 1200000;
  for (uint64_t e = 0; e < edges; ++e) {
    uint8_t bits[4];
    port.next_bits(bits);
    for (int l = 0; l < 4; ++l) {
      if (e % 2 == 0) {
        nibble[l] = static_cast<uint8_t>(bits[l] << 2);
      } else {
        Block block;
        if (decoders[l].push(static_cast<uint8_t>(nibble[l] | bits[l]), &block)) blocks[l].push_back(block);
      }
    }
  }

  uint64_t checked = 0, wrong = 0, idle = 0, markers = 0;
  for (int l = 0; l < 4; ++l) {
    CHECK(decoders[l].locked() && decoders[l].lock_count() == 1, "lane %d lock", l);
    int64_t sequence = -1;
    uint64_t data_index = 0;
    for (const Block& block : blocks[l]) {
      if (block.type == BlockType::kIdle) {
        ++idle;
        continue;
      }
      if (block.type == BlockType::kMarker) {
        ++markers;
        CHECK(block.lane == l, "marker lane %d on lane %d", block.lane, l);
        if (sequence >= 0) CHECK(block.sequence == sequence + 1 && data_index % kMarkerPeriod == 0, "marker order");
        sequence = block.sequence;
        data_index = static_cast<uint64_t>(sequence) * kMarkerPeriod;
        continue;
      }
      CHECK(block.type == BlockType::kData, "lane %d block type", l);
      if (sequence < 0) continue;
      uint64_t word = 4 * data_index + static_cast<uint64_t>(l);
      while (stream.size() < 4 * word + 4) {
        const std::vector<uint8_t>& frame = reference.next_frame();
        stream.insert(stream.end(), frame.begin(), frame.end());
      }
      uint32_t expected = 0;
      for (int i = 0; i < 4; ++i) expected = (expected << 8) | stream[4 * word + i];
      ++checked;
      if (block.payload != expected) ++wrong;
      ++data_index;
    }
  }
  CHECK(checked > 150000, "only %llu words checked", (unsigned long long)checked);
  CHECK(wrong == 0, "%llu of %llu words differ", (unsigned long long)wrong, (unsigned long long)checked);
  CHECK(markers >= 4 * 30, "%llu markers", (unsigned long long)markers);
  double idle_share = double(idle) / double(idle + checked + markers);
  CHECK(idle_share > 0.08 && idle_share < 0.15, "idle share %f", idle_share);
  CHECK(port.receiver().bytes(4).end() > 0, "receiver not fed");

  // a corrupted header run loses lock
  LaneDecoder decoder;
  LaneEncoder encoder(99);
  Block block;
  for (int i = 0; i < 200; ++i) encoder.push(kHeaderIdle, 0);
  for (int i = 0; i < 20; ++i) encoder.push(0x0, 0);
  while (encoder.bits_queued() >= 4) decoder.push(static_cast<uint8_t>(encoder.take(4)), &block);
  CHECK(decoder.lock_losses() == 1 && !decoder.locked(), "lock not lost on bad headers");
}

// decoded blocks of each lane with their block number, and the raw headers when the lanes have no bit delay
struct LaneCapture {
  LaneDecoder decoders[4];
  std::vector<std::pair<uint64_t, Block>> blocks[4];
  uint64_t errored[4] = {0, 0, 0, 0};
  uint8_t nibble[4] = {0, 0, 0, 0};

  void edge(uint64_t e, const uint8_t bits[4]) {
    for (int l = 0; l < 4; ++l) {
      if (e % 2 == 0) {
        nibble[l] = static_cast<uint8_t>(bits[l] << 2);
        continue;
      }
      uint8_t value = static_cast<uint8_t>(nibble[l] | bits[l]);
      if (e % 18 == 1 && value == kHeaderErrored) ++errored[l];
      Block block;
      if (decoders[l].push(value, &block)) blocks[l].push_back({e / 18, block});
    }
  }
};

bool same_block(const Block& a, const Block& b) { return a.type == b.type && a.payload == b.payload; }

// marker faults, a lane delay and header errors against a clean copy of the port
void test_line_faults() {
  Config config = base_config(240);
  config.dense = true;
  set_corner(config, 2, 20, -20, 20);
  LinePort clean(config, 2);
  LinePort faulty(config, 2);
  LaneCapture reference, received;

  const uint64_t edges = 150000;
  for (uint64_t e = 0; e < edges; ++e) {
    if (e == 30000) {
      faulty.corrupt_marker(1, MarkerFault::kLane, 3);
      faulty.corrupt_marker(2, MarkerFault::kMissing);
      faulty.corrupt_marker(3, MarkerFault::kSequence, 5);
    }
    if (e == 60000) faulty.delay_lane(0, 50);
    if (e == 80000) faulty.header_errors(2, 15);
    uint8_t bits[4], clean_bits[4];
    faulty.next_bits(bits);
    clean.next_bits(clean_bits);
    received.edge(e, bits);
    reference.edge(e, clean_bits);
  }

  CHECK(faulty.faulty_markers() == 3, "%llu faulty markers", (unsigned long long)faulty.faulty_markers());
  CHECK(faulty.errored_headers() == 15, "%llu errored headers", (unsigned long long)faulty.errored_headers());
  CHECK(faulty.fault_edge() > 30000 && faulty.fault_edge() < 30000 + 24000, "fault edge %llu",
        (unsigned long long)faulty.fault_edge());
  for (int l = 0; l < 4; ++l) {
    CHECK(received.decoders[l].lock_count() == 1 && received.decoders[l].lock_losses() == 0, "lane %d lock", l);
    CHECK(received.errored[l] == (l == 2 ? 15u : 0u), "lane %d: %llu errored headers", l,
          (unsigned long long)received.errored[l]);
  }

  // every non-idle block in order, with the faulty markers as asked
  int marker_sequence = -1;
  for (int l = 0; l < 4; ++l) {
    std::vector<std::pair<uint64_t, Block>> sent, got;
    for (const auto& item : reference.blocks[l])
      if (item.second.type != BlockType::kIdle) sent.push_back(item);
    for (const auto& item : received.blocks[l])
      if (item.second.type != BlockType::kIdle) got.push_back(item);
    size_t i = 0, j = 0, faults = 0, late = 0;
    while (i < sent.size() && j < got.size()) {
      const Block& want = sent[i].second;
      const Block& have = got[j].second;
      bool after_fault = sent[i].first * 18 > 30000;
      if (want.type == BlockType::kMarker && after_fault && faults == 0 && l != 0) {
        if (marker_sequence < 0) marker_sequence = want.sequence;
        CHECK(want.sequence == marker_sequence, "lane %d: first marker after the fault %d", l, want.sequence);
        ++faults;
        ++i;
        if (l == 2) continue;
        CHECK(have.type == BlockType::kMarker, "lane %d: faulty marker missing", l);
        if (l == 1) CHECK(have.lane == 3 && have.sequence == want.sequence, "lane 1 marker %d %d", have.lane, have.sequence);
        if (l == 3) CHECK(have.lane == 3 && have.sequence == want.sequence + 5, "lane 3 marker %d", have.sequence);
        ++j;
        continue;
      }
      CHECK(same_block(want, have), "lane %d block %zu differs", l, i);
      if (l == 0 && sent[i].first * 18 > 62000) late += got[j].first == sent[i].first + 50;
      ++i;
      ++j;
    }
    CHECK(faults == (l == 0 ? 0u : 1u), "lane %d: %zu faulty markers seen", l, faults);
    CHECK(sent.size() - i < 400 && got.size() - j < 400, "lane %d: %zu and %zu blocks left", l, sent.size() - i,
          got.size() - j);
    if (l == 0) CHECK(late > 4000, "lane 0: %zu blocks 50 late", late);
  }

  // lanes 1 and 2 swapped at a block start, so every lane keeps its lock
  LinePort straight(config, 2);
  LinePort crossed(config, 2);
  LaneCapture swapped;
  uint64_t first = UINT64_MAX, differ = 0;
  for (uint64_t e = 0; e < 60000; ++e) {
    if (e == 20005) crossed.set_lane_order({0, 2, 1, 3});
    uint8_t bits[4], straight_bits[4];
    crossed.next_bits(bits);
    straight.next_bits(straight_bits);
    swapped.edge(e, bits);
    bool moved = bits[0] == straight_bits[0] && bits[1] == straight_bits[2] && bits[2] == straight_bits[1] &&
                 bits[3] == straight_bits[3];
    if (e >= 20016 && !moved) ++differ;
    if (e < 20016 && std::memcmp(bits, straight_bits, 4) != 0 && first == UINT64_MAX) first = e;
  }
  CHECK(differ == 0 && first == UINT64_MAX, "swap: %llu edges differ after the block start, first before at %llu",
        (unsigned long long)differ, (unsigned long long)first);
  int swapped_markers = 0;
  for (int l = 0; l < 4; ++l) {
    CHECK(swapped.decoders[l].lock_count() == 1 && swapped.decoders[l].lock_losses() == 0, "swapped lane %d lock", l);
    for (const auto& item : swapped.blocks[l])
      if (item.second.type == BlockType::kMarker && item.first * 18 > 20100) {
        int want = l == 1 ? 2 : l == 2 ? 1 : l;
        CHECK(item.second.lane == want, "swapped lane %d carries marker of lane %d", l, item.second.lane);
        swapped_markers += 1;
      }
  }
  CHECK(swapped_markers >= 4, "%d markers after the swap", swapped_markers);
}

void test_destriper() {
  ClientPattern pattern(3, 0);
  std::vector<uint8_t> client(16 * 50);
  pattern.bytes(0, client.data(), client.size());
  uint32_t words[4][50] = {};
  for (size_t n = 0; n < client.size(); ++n) {
    size_t lane = n % 4, j = n / 16, index = (n % 16) / 4;
    words[lane][j] |= static_cast<uint32_t>(client[n]) << (24 - 8 * index);
  }
  Destriper destriper;
  for (int j = 0; j < 50; ++j)
    for (int l = 3; l >= 0; --l) destriper.push(l, words[l][j]);
  uint8_t byte;
  size_t n = 0;
  while (destriper.pop(&byte)) {
    CHECK(byte == client[n], "byte %zu", n);
    ++n;
  }
  CHECK(n == client.size(), "destriped %zu bytes", n);
}


// frame slips

void run_frames(LinePort& line, uint64_t frames) {
  uint64_t target = line.transmitter().frames() + frames;
  uint8_t bits[4];
  while (line.transmitter().frames() < target) line.next_bits(bits);
}

std::vector<Slip> take_slips(LinePort& line, int channel) {
  std::vector<Slip> out;
  Queue<Slip>& queue = line.slips(channel);
  while (!queue.empty()) out.push_back(queue.pop());
  return out;
}

void test_slip_fold() {
  const int frame = 4 * 256;
  const std::pair<int64_t, int32_t> cases[] = {{0, 0},      {1, 1},      {-1, -1},    {511, 511},  {512, -512},
                                               {-512, -512}, {-513, 511}, {1023, -1}, {1024, 0},   {-1025, -1}};
  for (const auto& item : cases)
    CHECK(fold_slip(item.first, frame) == item.second, "fold %lld gives %d, expected %d", (long long)item.first,
          fold_slip(item.first, frame), item.second);

  FrameReference reference(frame);
  int32_t value = 99;
  CHECK(!reference.regain(700, &value) && reference.valid() && reference.position() == 700,
        "an acquisition without a reference counts");
  for (int i = 0; i < 3; ++i) reference.advance();
  CHECK(!reference.regain(703, &value), "a regain at the predicted place counts");
  reference.advance();
  CHECK(reference.regain(700, &value) && value == 4, "four bytes added give %d", value);
  reference.advance();
  CHECK(reference.regain(709, &value) && value == -8, "eight bytes lost give %d", value);
  reference.drop();
  CHECK(!reference.regain(5, &value) && reference.valid(), "a dropped reference counts");
}

// two JC copies alike move the voted justification, and the tributary's ODU1
// framer finds its frame that many bytes later
void test_slip_odtu() {
  for (int bytes : {-1, 1, 2, -2, 3}) {
    Config config = base_config(240);
    config.dense = true;
    set_corner(config, 1, 20, -20, 20);
    PortTransmitter tx(config, 1);
    PortReceiver rx(config, 1);
    auto run = [&](int frames) {
      for (int f = 0; f < frames; ++f) rx.push_frame(tx.next_frame().data());
    };
    run(60);
    for (int t = 0; t < 4; ++t) CHECK(rx.slips(4 + t).empty(), "slip on channel %d before any corruption", 4 + t);
    tx.add_odtu_slip(5, bytes, bytes == 2 ? 0x6 : 0x3);
    run(40);
    CHECK(!tx.odtu_slip_pending(5) && tx.odtu_slips().size() == 1, "%+d: corruption not sent", bytes);
    if (tx.odtu_slips().empty()) continue;
    PortTransmitter::OdtuSlip sent = tx.odtu_slips().pop();
    auto count = [](uint8_t code) { return code == 1 ? 1 : code == 2 ? -2 : code == 3 ? -1 : 0; };
    CHECK(count(sent.voted) - count(sent.sent) == bytes && (sent.frame & 3) == 1, "%+d: sent %u voted %u frame %llu",
          bytes, sent.sent, sent.voted, (unsigned long long)sent.frame);
    run(400);
    CHECK(rx.odu1_frame_losses(5) == 1 && rx.odu1_in_frame(5), "%+d: %llu ODU1 losses", bytes,
          (unsigned long long)rx.odu1_frame_losses(5));
    Queue<Slip>& slips = rx.slips(5);
    CHECK(slips.size() == 1 && !slips.empty() && slips.front().value == bytes && !slips.front().odu2 &&
              slips.front().last_slip() == (static_cast<uint32_t>(bytes) & 0xFFFF),
          "%+d: %zu slips, first %d", bytes, slips.size(), slips.empty() ? 0 : slips.front().value);
    for (int t : {0, 2, 3}) CHECK(rx.slips(4 + t).empty(), "%+d: slip on channel %d", bytes, 4 + t);

    // the frame count follows the transmitter again after the loss
    Queue<JcEvent>& got = rx.events(5, JcLevel::kOpu1);
    Queue<JcEvent>& want = tx.events(5, JcLevel::kOpu1);
    CHECK(!got.empty(), "no OPU1 decision");
    if (got.empty()) continue;
    JcEvent last = got[got.size() - 1];
    bool found = false;
    for (size_t i = 0; i < want.size(); ++i) found = found || (want[i].frame == last.frame && want[i].mfas == last.mfas);
    CHECK(found, "%+d: OPU1 decision of MFAS %02x numbered %llu", bytes, last.mfas, (unsigned long long)last.frame);
  }

  // one corrupted copy moves nothing
  Config config = base_config(240);
  config.dense = true;
  PortTransmitter tx(config, 0);
  PortReceiver rx(config, 0);
  tx.add_odtu_slip(2, 1, 0x4);
  for (int f = 0; f < 400; ++f) rx.push_frame(tx.next_frame().data());
  CHECK(rx.slips(2).empty() && rx.odu1_frame_losses(2) == 0, "one copy gave a slip");
}

// the line framer's reference across a shift, a loss without a shift and a drop
void test_slip_odu2() {
  for (bool ten : {false, true}) {
    Config config = base_config(240);
    config.dense = true;
    config.mode_10g[2] = ten;
    config.frame_offset[2] = 3;
    set_corner(config, 2, -20, 20, -20);
    LinePort line(config, 2);
    run_frames(line, 20);
    CHECK(line.framer().in_frame() && line.framer().regains() == 1, "10G %d: line framer not in frame", ten);
    for (int t = 0; t < 4; ++t) CHECK(take_slips(line, 8 + t).empty(), "10G %d: slip at the first acquisition", ten);

    // five errored FAS: out of frame and back at the same place
    line.transmitter().add_fas_errors(5, 2, 0x01);
    run_frames(line, 20);
    CHECK(line.framer().losses() == 1 && line.framer().regains() == 2, "10G %d: %llu losses after five FAS errors",
          ten, (unsigned long long)line.framer().losses());
    for (int t = 0; t < 4; ++t) CHECK(take_slips(line, 8 + t).empty(), "10G %d: slip after a loss in place", ten);
    if (!ten)
      for (int t = 0; t < 4; ++t) CHECK(line.receiver().odu1_reference_valid(t), "ODU1 reference %d not taken again", t);

    for (int shift : {7, -300, 511, -512}) {
      line.shift_odu2(shift);
      run_frames(line, 20);
      for (int t = 0; t < 4; ++t) {
        std::vector<Slip> slips = take_slips(line, 8 + t);
        size_t want = ten && t != 0 ? 0 : 1;
        CHECK(slips.size() == want, "10G %d shift %d: %zu slips on channel %d", ten, shift, slips.size(), 8 + t);
        if (slips.size() == 1)
          CHECK(slips[0].odu2 && slips[0].value == shift && slips[0].last_slip() == (0x10000u | (shift & 0xFFFF)),
                "10G %d shift %d: slip of %d", ten, shift, slips[0].value);
      }
    }

    // a drop before the shift reaches the framer leaves nothing to count
    line.shift_odu2(40);
    line.drop_references();
    run_frames(line, 20);
    CHECK(line.framer().in_frame(), "10G %d: not in frame after the drop", ten);
    for (int t = 0; t < 4; ++t) CHECK(take_slips(line, 8 + t).empty(), "10G %d: slip across a drop", ten);
    line.shift_odu2(-2);
    run_frames(line, 20);
    std::vector<Slip> slips = take_slips(line, 8);
    CHECK(slips.size() == 1 && slips[0].value == -2, "10G %d: the reference was not taken after the drop", ten);
  }
}

// an ODU1 phase shift, and the drops that a mapping change and a multiframe loss give
void test_slip_odu1() {
  Config config = base_config(240);
  config.dense = true;
  set_corner(config, 3, 20, 20, -20);
  LinePort line(config, 3);
  run_frames(line, 30);
  line.transmitter().shift_odu1(13, 5);
  run_frames(line, 60);
  std::vector<Slip> slips = take_slips(line, 13);
  CHECK(slips.size() == 1 && !slips.empty() && slips[0].value == 5 && !slips[0].odu2, "shift +5: %zu slips, %d",
        slips.size(), slips.empty() ? 0 : slips[0].value);
  for (int t : {0, 2, 3}) CHECK(take_slips(line, 12 + t).empty(), "shift of channel 13 slipped channel %d", 12 + t);

  line.transmitter().shift_odu1(13, -9);
  run_frames(line, 60);
  slips = take_slips(line, 13);
  CHECK(slips.size() == 1 && !slips.empty() && slips[0].value == -9, "shift -9: %zu slips", slips.size());

  // the drop comes before the shifted bytes, so the new phase is taken without a count
  line.receiver().drop_odu1_reference(13);
  line.transmitter().shift_odu1(13, 11);
  run_frames(line, 60);
  CHECK(take_slips(line, 13).empty() && line.receiver().odu1_reference_valid(13), "slip across a dropped reference");
  CHECK(line.receiver().odu1_frame_losses(13) == 3, "%llu ODU1 losses", (unsigned long long)line.receiver().odu1_frame_losses(13));

  // a dropped reference is taken again from the next good FAS
  line.receiver().drop_odu1_reference(12);
  run_frames(line, 10);
  CHECK(line.receiver().odu1_reference_valid(12), "reference of channel 12 not taken again");

  // two MFAS errors reload the multiframe and drop every ODU1 reference
  line.transmitter().add_mfas_errors(2, 0x80);
  run_frames(line, 2);
  bool dropped = true;
  for (int t = 0; t < 4; ++t) dropped = dropped && !line.receiver().odu1_reference_valid(t);
  CHECK(dropped && line.receiver().mf_reloads() >= 1, "MFAS reload kept the ODU1 references");
  run_frames(line, 40);
  for (int t = 0; t < 4; ++t)
    CHECK(line.receiver().odu1_reference_valid(t) && take_slips(line, 12 + t).empty(), "channel %d after the reload",
          12 + t);
}

// the blocks that carry the JC copies leave the port at the edges noted, and
// the corrupted ones carry the voted code
void test_slip_cause() {
  Config config = base_config(240);
  config.dense = true;
  config.lane_skew[0] = {5, 9, 17, 3};
  LinePort line(config, 0);
  LaneCapture capture;
  uint8_t bits[4];
  auto run = [&](uint64_t frames) {
    uint64_t target = line.transmitter().frames() + frames;
    while (line.transmitter().frames() < target) {
      uint64_t e = line.edges();
      line.next_bits(bits);
      capture.edge(e, bits);
    }
  };
  run(20);
  line.transmitter().add_odtu_slip(1, -1, 0x5);
  run(40);
  const std::vector<LinePort::SlipCause>& causes = line.slip_causes();
  CHECK(causes.size() == 1, "%zu causes", causes.size());
  if (causes.size() != 1) return;
  const LinePort::SlipCause& cause = causes[0];
  CHECK(cause.slip.channel == 1 && cause.slip.copies == 0x5, "cause of channel %d", cause.slip.channel);
  CHECK(cause.jc_byte[1] - cause.jc_byte[0] == 256 && cause.jc_byte[2] - cause.jc_byte[1] == 256,
        "JC bytes one row apart");
  for (size_t copy = 0; copy < 3; ++copy) {
    uint64_t word = cause.jc_byte[copy] / 4;
    const std::vector<std::pair<uint64_t, Block>>& blocks = capture.blocks[word % 4];
    const Block* found = nullptr;
    for (const auto& item : blocks)
      if (18 * item.first == cause.edge[copy]) found = &item.second;
    CHECK(found != nullptr && found->type == BlockType::kData, "JC%zu: no data block leaves lane %llu at edge %llu",
          copy + 1, (unsigned long long)(word % 4), (unsigned long long)cause.edge[copy]);
    if (found == nullptr) continue;
    int shift = 24 - 8 * static_cast<int>(cause.jc_byte[copy] % 4);
    uint8_t code = static_cast<uint8_t>((found->payload >> shift) & 3);
    uint8_t want = (cause.slip.copies >> copy) & 1 ? cause.slip.voted : cause.slip.sent;
    CHECK(code == want, "JC%zu carries %u, expected %u", copy + 1, code, want);
  }
}

}  // namespace

int main(int argc, char** argv) {
  struct Test {
    const char* name;
    std::function<void()> run;
  };
  const std::vector<Test> tests = {
      {"rates", test_rates},
      {"clock", test_clock},
      {"jc_tables", test_jc_tables},
      {"dpll", test_dpll},
      {"pattern", test_pattern},
      {"loopback_short", test_loopback_short},
      {"loopback_short_dense", test_loopback_short_dense},
      {"loopback_full", test_loopback_full},
      {"rate_tracking", test_rate_tracking},
      {"dense_odtu", test_dense_odtu},
      {"double_positive", test_double_positive},
      {"random_justify", test_random_justify},
      {"one_copy", test_one_copy},
      {"two_copies", test_two_copies},
      {"mfas_error", test_mfas_error},
      {"frame_layout", test_frame_layout},
      {"justification_bytes", test_justification_bytes},
      {"lane_round_trip", test_lane_round_trip},
      {"destriper", test_destriper},
      {"odu1_fas_error", test_odu1_fas_error},
      {"dpll_limits", test_dpll_limits},
      {"line_faults", test_line_faults},
      {"slip_fold", test_slip_fold},
      {"slip_odtu", test_slip_odtu},
      {"slip_odu2", test_slip_odu2},
      {"slip_odu1", test_slip_odu1},
      {"slip_cause", test_slip_cause},
      {"carrier", test_carrier},
  };

  int passed = 0, failed = 0;
  for (const Test& test : tests) {
    if (argc > 1 && std::strcmp(argv[1], test.name) != 0) continue;
    failures_in_test = 0;
    test.run();
    std::printf("%-22s %s\n", test.name, failures_in_test == 0 ? "PASS" : "FAIL");
    if (failures_in_test == 0)
      ++passed;
    else
      ++failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
