#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "otn_model.h"
#include "tb_case.h"

namespace tb {

bool slip_verb(const std::string& verb);
// throws std::invalid_argument for a malformed slip step
void check_slip_step(const Step& step);

// LAST_SLIP as a case writes it: a signed byte count, and bit 16 for the ODU2 level
uint32_t last_slip_value(int bytes, bool odu2);

// a raw capture as trace_check raw placed it in the line data
struct RawImage {
  uint32_t status = 0;
  uint32_t stop = 0;
  uint32_t trigger = 0;
  uint32_t post = 0;
  uint32_t words = 0;  // trace buffer size
  uint64_t first_edge = 0;
  uint64_t end_edge = 0;
};

// Slips at the chan_history ports against the model, the slip registers and
// trigger source 6. The probes give core cycles, and every register access
// goes through the harness.
class SlipWatch {
 public:
  using Done = std::function<void(uint32_t data, uint64_t present, uint64_t ack)>;
  using Access = std::function<void(bool write, uint32_t addr, uint32_t data, Done done)>;

  explicit SlipWatch(Access access) : access_(std::move(access)) { trigger_due_.fill(-1); }

  void attach(int port, otn::LinePort* line);

  // probes
  void regain(int framer, uint64_t cycle);  // framer 0 to 15 a channel's ODU1, 16 + p the ODU2 of port p
  void device_slip(int channel, uint32_t value, uint64_t cycle);
  void slip_trigger(uint32_t channels, uint64_t cycle);
  void trace_trigger(int source, uint64_t cycle);
  void core_reset();
  void set_trace_mask(uint32_t mask) { trace_mask_ = mask & 0xFFFF; }

  // a slip step made the model's framer lose its frame, and wait_slips waits for the regain
  void planned(int framer);
  bool settled(std::string* missing);
  void check_triggers(uint64_t cycle);

  // register steps
  void expect(const std::vector<int>& channels, uint32_t count, bool check_last, uint32_t last, int line);
  void clear(const std::vector<int>& channels);
  void final_reads();
  void finish();
  // the corrupted JC blocks of the port's last ODTU12 slip lie in the image, ahead of its trigger word
  void check_cause(const std::vector<otn::LinePort::SlipCause>& causes, const RawImage& image, int line);
  bool idle() const { return pending_ == 0; }
  bool total(const std::string& name, uint64_t* value) const;

 private:
  struct DeviceSlip {
    int channel;
    uint32_t value;
    uint64_t cycle;
  };
  struct Window {
    uint64_t present = 0;
    uint64_t ack = 0;
  };
  struct Plan {
    int framer;
    uint64_t regains;
  };

  otn::LinePort* line(int channel) const { return lines_[static_cast<size_t>(channel / 4)]; }
  uint64_t model_regains(int framer) const;
  void read_count(int channel, bool check_count, uint32_t count, int line);
  void read_last(int channel, bool check_last, uint32_t last, int line);

  Access access_;
  std::array<otn::LinePort*, otn::kPorts> lines_{};
  std::vector<DeviceSlip> log_;
  std::array<Window, otn::kChannels> cleared_{};
  std::array<uint64_t, otn::kChannels + otn::kPorts> regain_cycle_{};
  std::array<int64_t, otn::kChannels> trigger_due_{};
  std::vector<Plan> plans_;
  uint32_t trace_mask_ = 0xFFFF;
  int pending_ = 0;
  uint64_t matched_ = 0;
  uint64_t source6_ = 0;
  uint64_t largest_lag_ = 0;
  uint64_t reads_ = 0;
};

}  // namespace tb
