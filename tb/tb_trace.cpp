#include "tb_trace.h"

#include <algorithm>
#include <array>
#include <cstdio>

#include "tb_report.h"

namespace tb {

namespace {

const char* const kKindNames[4] = {"", "justification", "DPLL sample", "state change"};

struct Unloaded {
  uint32_t word[4];
  size_t index;
  int channel() const { return static_cast<int>((word[0] >> 24) & 0xF); }
};

bool same(const Unloaded& record, const ExpectedRecord& expected, bool freq_after, uint32_t delta) {
  if (record.channel() != expected.channel || record.word[1] != expected.body) return false;
  if (record.word[3] != static_cast<uint32_t>(expected.cycle) + delta) return false;
  uint32_t freq = expected.kind != 2 && expected.kind != 4 ? 0 : freq_after ? expected.freq_after : expected.freq;
  return record.word[2] == freq;
}

// a slot waits at most 254 cycles for its grant, and the capture ends within
// 64 cycles of the stop command's acknowledge
constexpr uint64_t kSlotWait = 256;
constexpr uint64_t kCaptureEnd = 64;
constexpr size_t kSkipLimit = 4096;

// the first record of the list from 'from' on that the trace record matches
size_t next_match(const Unloaded& record, const std::vector<ExpectedRecord>& want, size_t from, bool freq_after,
                  uint32_t delta) {
  for (size_t k = from; k < want.size() && k < from + kSkipLimit; ++k)
    if (same(record, want[k], freq_after, delta)) return k;
  return SIZE_MAX;
}

std::string describe(const uint32_t* word) {
  char text[96];
  std::snprintf(text, sizeof text, "%08x %08x %08x %08x", word[0], word[1], word[2], word[3]);
  return text;
}

}  // namespace

// Records of one kind are written in the order of their source cycles, and
// the unit's cycle count differs from the harness's by a constant, so each
// kind is placed once and must then follow the harness's list in order. A
// record of the list that the trace skips is lost or was still waiting in its
// slot when the capture ended, and the caller accounts for it.
uint64_t TraceExpect::compare(const std::vector<uint32_t>& words, uint64_t stop_cycle, uint16_t channel_mask,
                              TraceMissing* missing, bool cut) {
  std::array<std::vector<Unloaded>, 4> unloaded;
  std::array<std::vector<ExpectedRecord>, 5> expected;
  uint64_t matched = 0;
  std::array<int64_t, 4> last_frame;
  last_frame.fill(-1);
  bool placed_any = false;
  uint32_t placed_delta = 0;

  std::vector<Unloaded> by_cycle;
  for (size_t i = 0; i + 3 < words.size(); i += 4) {
    Unloaded record{{words[i], words[i + 1], words[i + 2], words[i + 3]}, i / 4};
    int kind = static_cast<int>(words[i] >> 28);
    if (kind < 1 || kind > 3) {
      Report::get().fail("trace record %zu has kind %d: %s", i / 4, kind, describe(record.word).c_str());
      continue;
    }
    if (!((channel_mask >> record.channel()) & 1))
      Report::get().fail("trace record %zu of channel %d, which the mask leaves out", i / 4, record.channel());
    unloaded[static_cast<size_t>(kind)].push_back(record);
    by_cycle.push_back(record);
  }

  // records leave in arbiter order, so the frame counts are checked in the
  // order of their cycle counts
  std::stable_sort(by_cycle.begin(), by_cycle.end(), [](const Unloaded& a, const Unloaded& b) {
    return static_cast<int32_t>(a.word[3] - b.word[3]) < 0;
  });
  for (const Unloaded& record : by_cycle) {
    int port = record.channel() / 4;
    int64_t frame = record.word[0] & 0xFFFFFF;
    if (last_frame[static_cast<size_t>(port)] >= 0 && frame < last_frame[static_cast<size_t>(port)] &&
        last_frame[static_cast<size_t>(port)] - frame < 0x800000)
      Report::get().fail("trace record %zu: ODU2 frame count %lld of port %d below the %lld of an earlier event",
                         record.index, static_cast<long long>(frame), port,
                         static_cast<long long>(last_frame[static_cast<size_t>(port)]));
    last_frame[static_cast<size_t>(port)] = frame;
  }
  for (const ExpectedRecord& record : records_)
    if ((channel_mask >> record.channel) & 1 && record.kind >= 1 && record.kind <= 4)
      expected[static_cast<size_t>(record.kind)].push_back(record);

  for (auto& want : expected)
    std::stable_sort(want.begin(), want.end(), [](const ExpectedRecord& a, const ExpectedRecord& b) {
      if (a.cycle != b.cycle) return a.cycle < b.cycle;
      if (a.channel != b.channel) return a.channel < b.channel;
      return a.body < b.body;
    });

  for (int kind = 1; kind <= 3; ++kind) {
    auto& have = unloaded[static_cast<size_t>(kind)];
    std::stable_sort(have.begin(), have.end(), [](const Unloaded& a, const Unloaded& b) {
      if (a.word[3] != b.word[3]) return static_cast<int32_t>(a.word[3] - b.word[3]) < 0;
      if (a.channel() != b.channel()) return a.channel() < b.channel();
      return a.word[1] < b.word[1];
    });
    if (have.empty()) {
      if (cut) {
        for (const ExpectedRecord& record : expected[static_cast<size_t>(kind)])
          if (record.cycle < stop_cycle + kCaptureEnd) missing->cycles.push_back(record.cycle);
        continue;
      }
      if (!expected[static_cast<size_t>(kind)].empty())
        Report::get().fail("no %s record in the trace, the harness saw %zu", kKindNames[kind],
                           expected[static_cast<size_t>(kind)].size());
      continue;
    }

    // Place the first record, trying both words for a DPLL sample. Fill and
    // DPLL records are taken either at every DPLL sample or at every frame
    // start of the channel's port, and the first that places decides.
    std::vector<ExpectedRecord>* list = &expected[static_cast<size_t>(kind)];
    size_t place = SIZE_MAX;
    uint32_t delta = 0;
    bool freq_after = false;
    bool at_frames = false;
    // The offset of a kind already placed is tried first, because records
    // that repeat from frame to frame can also follow a frame apart. A run of
    // eight records without a gap places a kind before a run with gaps.
    for (int pass = 0; pass < 4 && place == SIZE_MAX; ++pass)
    for (int source = 0; source < (kind == 2 ? 2 : 1) && place == SIZE_MAX; ++source) {
      bool strict = pass % 2 == 0;
      bool known = pass < 2;
      if (known && !placed_any) continue;
      list = &expected[static_cast<size_t>(source == 0 ? kind : 4)];
      const auto& want = *list;
      for (size_t j = 0; j < want.size() && j < 4096 && place == SIZE_MAX; ++j) {
        uint32_t trial = have[0].word[3] - static_cast<uint32_t>(want[j].cycle);
        if (known && trial != placed_delta) continue;
        for (int after = 0; after < 2 && place == SIZE_MAX; ++after) {
          size_t run = 0;
          for (size_t k = j; run < 8 && run < have.size() && k < want.size(); ++run, ++k) {
            if (strict) k = same(have[run], want[k], after != 0, trial) ? k : SIZE_MAX;
            else k = run == 0 ? (same(have[0], want[j], after != 0, trial) ? j : SIZE_MAX)
                              : next_match(have[run], want, k, after != 0, trial);
            if (k == SIZE_MAX) break;
          }
          if (run == std::min<size_t>(8, strict ? std::min(have.size(), want.size() - j) : have.size())) {
            place = j;
            delta = trial;
            freq_after = after != 0;
            at_frames = source == 1;
          }
        }
      }
    }
    if (kind == 2 && place == SIZE_MAX) list = &expected[2];
    auto& want = *list;
    if (place == SIZE_MAX) {
      std::string nearest = "nothing";
      for (const ExpectedRecord& record : want)
        if (record.channel == have[0].channel()) {
          char text[96];
          std::snprintf(text, sizeof text, "%08x %08x (or %08x) at cycle %llu", record.body, record.freq,
                        record.freq_after, static_cast<unsigned long long>(record.cycle));
          nearest = text;
          break;
        }
      Report::get().fail("first %s record %s matches nothing that the harness saw, whose first for channel %d is %s",
                         kKindNames[kind], describe(have[0].word).c_str(), have[0].channel(), nearest.c_str());
      continue;
    }
    placed_any = true;
    placed_delta = delta;
    if (kind == 2)
      Report::get().note("fill and DPLL records are taken at every %s and carry the frequency word %s it",
                         at_frames ? "frame start" : "DPLL sample", freq_after ? "produced by" : "present at");

    uint64_t gaps = 0;
    auto skipped = [&](const ExpectedRecord& record) {
      if (record.cycle >= stop_cycle + kCaptureEnd) return;
      ++gaps;
      missing->cycles.push_back(record.cycle);
      if (record.cycle + kSlotWait < stop_cycle) ++missing->before_stop;
      else ++missing->at_stop;
    };
    uint64_t failures = 0;
    size_t j = place;
    for (size_t i = 0; i < have.size(); ++i) {
      size_t k = j < want.size() ? next_match(have[i], want, j, freq_after, delta) : SIZE_MAX;
      if (k != SIZE_MAX) {
        for (; j < k; ++j) skipped(want[j]);
        missing->newest = std::max(missing->newest, want[k].cycle);
        ++j;
        ++matched;
        continue;
      }
      if (++failures <= 5) {
        std::string wanted = "nothing";
        if (j < want.size()) {
          uint32_t word[4] = {0, want[j].body, kind == 2 ? (freq_after ? want[j].freq_after : want[j].freq) : 0,
                              static_cast<uint32_t>(want[j].cycle) + delta};
          char head[32];
          std::snprintf(head, sizeof head, "channel %d, ", want[j].channel);
          wanted = head + describe(word);
        }
        Report::get().fail("%s record %zu of the trace: %s, the harness saw %s", kKindNames[kind], have[i].index,
                           describe(have[i].word).c_str(), wanted.c_str());
      }
      if (j < want.size()) ++j;
    }
    for (; j < want.size(); ++j) skipped(want[j]);
    if (failures)
      Report::get().fail("%llu of %zu %s records differ", static_cast<unsigned long long>(failures), have.size(),
                         kKindNames[kind]);
    Report::get().note("%zu %s records compared, %llu seen by the harness and not in the trace, cycle offset %d",
                       have.size(), kKindNames[kind], static_cast<unsigned long long>(gaps), static_cast<int32_t>(delta));
  }
  return matched;
}

int64_t RawLog::locate(const std::vector<uint32_t>& image) const {
  size_t probe = std::min<size_t>(8, image.size());
  if (probe == 0) return -1;
  for (size_t i = 0; i + 4 * probe + 2 < samples_.size(); ++i) {
    size_t k = 0;
    while (k < probe && word_at(static_cast<int64_t>(i), k) == image[k]) ++k;
    if (k == probe) return static_cast<int64_t>(i);
  }
  return -1;
}

uint64_t RawLog::compare(const std::vector<uint32_t>& image, int64_t place, std::string* first_error) const {
  uint64_t mismatches = 0;
  for (size_t k = 0; k < image.size(); ++k) {
    size_t i = static_cast<size_t>(place) + 4 * k;
    if (i + 2 >= samples_.size()) {
      if (first_error && first_error->empty())
        *first_error = "the image runs " + std::to_string(image.size() - k) + " words past the end of the line log";
      return mismatches + image.size() - k;
    }
    uint32_t want = word_at(place, k);
    if (image[k] != want) {
      ++mismatches;
      if (first_error && first_error->empty()) {
        char text[128];
        std::snprintf(text, sizeof text, "image word %zu is %08x, the line carried %08x", k, image[k], want);
        *first_error = text;
      }
    }
  }
  return mismatches;
}

int64_t RawLog::locate_from(const std::vector<uint32_t>& image, size_t first, int64_t from) const {
  size_t probe = std::min<size_t>(8, image.size() - std::min(first, image.size()));
  if (probe == 0) return -1;
  for (size_t i = static_cast<size_t>(std::max<int64_t>(from, 0)); i + 4 * probe + 2 < samples_.size(); ++i) {
    size_t k = 0;
    while (k < probe && word_at(static_cast<int64_t>(i), k) == image[first + k]) ++k;
    if (k == probe) return static_cast<int64_t>(i);
  }
  return -1;
}

size_t RawLog::run_length(const std::vector<uint32_t>& image, size_t first, int64_t place) const {
  size_t k = 0;
  while (first + k < image.size() && static_cast<size_t>(place) + 4 * k + 2 < samples_.size() &&
         word_at(place, k) == image[first + k])
    ++k;
  return k;
}

}  // namespace tb
