#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

// a record as the harness saw its source, with the core cycle
struct ExpectedRecord {
  uint64_t cycle = 0;
  int kind = 0;  // as in the record, and 4 for a fill and DPLL record taken at a frame start
  int channel = 0;
  uint32_t body = 0;        // word 1
  uint32_t freq = 0;        // word 2 of a kind 2 record, at the sample strobe
  uint32_t freq_after = 0;  // the word that the sample produced
};

// records the harness saw that are missing from the trace, split at the
// longest wait of a slot before the stop
struct TraceMissing {
  uint64_t before_stop = 0;  // at least 256 cycles older than the stop command
  uint64_t at_stop = 0;      // younger, up to 64 cycles after it
  std::vector<uint64_t> cycles;  // of every record counted above
  uint64_t newest = 0;           // cycle of the newest record matched
};

// event records collected while a capture runs, compared with the unloaded image
class TraceExpect {
 public:
  void start() {
    records_.clear();
    active_ = true;
  }
  void stop() { active_ = false; }
  bool active() const { return active_; }
  void add(const ExpectedRecord& record) {
    if (active_) records_.push_back(record);
  }
  size_t size() const { return records_.size(); }
  void set_freq_after(size_t index, uint32_t freq) {
    if (index < records_.size()) records_[index].freq_after = freq;
  }

  // words are the records in the order written; returns the records matched.
  // In a capture cut short a kind can be missing altogether, and its records
  // then count as missing instead of failing.
  uint64_t compare(const std::vector<uint32_t>& words, uint64_t stop_cycle, uint16_t channel_mask,
                   TraceMissing* missing, bool cut = false);

 private:
  std::vector<ExpectedRecord> records_;
  bool active_ = false;
};

// line data of one port as the core samples it, one 16-bit value per line edge
class RawLog {
 public:
  void start(int port, uint64_t first_edge) {
    port_ = port;
    first_edge_ = first_edge;
    samples_.clear();
    active_ = true;
  }
  void stop() { active_ = false; }
  bool active() const { return active_; }
  int port() const { return port_; }
  void push(uint16_t value) { samples_.push_back(value); }
  uint64_t first_edge() const { return first_edge_; }
  size_t size() const { return samples_.size(); }

  // place of the image in the log, as the sample index of word 0, or -1
  int64_t locate(const std::vector<uint32_t>& image) const;
  // every word of the image against the log from that place; returns mismatches
  uint64_t compare(const std::vector<uint32_t>& image, int64_t place, std::string* first_error) const;
  // place of the words from image[first] on, searched from sample 'from', or -1
  int64_t locate_from(const std::vector<uint32_t>& image, size_t first, int64_t from) const;
  // words of the image from image[first] that follow the log from place without a break
  size_t run_length(const std::vector<uint32_t>& image, size_t first, int64_t place) const;
  uint32_t word_at(int64_t place, uint64_t index) const {
    size_t i = static_cast<size_t>(place) + 4 * index;
    return static_cast<uint32_t>(samples_[i]) << 16 | samples_[i + 2];
  }

 private:
  std::vector<uint16_t> samples_;
  uint64_t first_edge_ = 0;
  int port_ = 0;
  bool active_ = false;
};

}  // namespace tb
