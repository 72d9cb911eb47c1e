#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "otn_model.h"
#include "tb_case.h"
#include "tb_events.h"

namespace tb {

using RegDone = std::function<void(uint32_t data, uint64_t present, uint64_t ack)>;

// what the history check takes from the harness
struct HistoryHooks {
  std::function<void(bool write, uint32_t addr, uint32_t data, RegDone done)> reg;
  std::function<uint64_t()> cycle;
  std::function<bool()> powered;  // por_n released
  std::function<bool()> idle;
  std::function<bool(int port)> mode_10g;
  std::function<bool(int port)> active;
};

// Justification history of chan_history against the model's decisions. The
// intervals are counted from the frame marks at the unit's input, and each
// decision is booked to the ODU2 frame that carried its JC3.
class HistoryCheck {
 public:
  // the frame marks and triggers are judged only in a case that uses the history
  HistoryCheck(HistoryHooks hooks, bool used);
  ~HistoryCheck();

  static bool handles(const std::string& verb);
  static void parse(const Step& step);
  void begin(const Step& step);
  bool done(const Step& step);

  void decision(int channel, int level, const RtlEvent& event, const otn::JcEvent* model);
  void channel_state(int channel, int state);
  void core_reset();
  void frame_start(int port, bool in_frame);
  void unit_pulses(uint32_t marks, uint32_t triggers);
  void unit_bound() { bound_ = true; }
  int port_of(const std::string& path) const;

  // the read held over a core reset, and its check against the reset values
  std::vector<uint32_t> reset_reads() const;
  void reset_reads_done(const std::vector<uint32_t>& values);

  void overrun(uint32_t value);
  void finish();
  bool total(const std::string& name, uint64_t* value) const;

 private:
  struct Start {
    uint64_t cycle = 0;
    bool in_frame = false;
    int64_t mark = -1;
    int64_t model = -1;  // ODU2 frame of the model
  };
  struct Mark {
    uint64_t cycle = 0;
    int64_t start = 0;
  };
  struct Tally {
    std::array<std::array<uint32_t, 2>, 4> positive{};
    std::array<std::array<uint32_t, 2>, 4> negative{};
  };
  struct Dropped {
    uint64_t cycle;
    int index;
    int level;
  };
  struct Window {
    uint64_t low = 0;  // first cycle in which the write can take effect
    uint64_t high = 0;  // first cycle from which it has taken effect
  };
  struct IntervalWrite {
    Window window;
    uint32_t value = 0;
  };
  struct LimitWrite {
    Window window;
    std::array<int32_t, 6> limits{};
  };
  struct Anchor {
    uint32_t value = 0;
    uint64_t present = 0;
    uint64_t ack = 0;
  };
  // interval ends of one port for one choice of the ambiguous writes
  struct Timeline {
    std::vector<int64_t> ends;  // mark that ended interval j
    std::vector<std::pair<int64_t, uint32_t>> after;  // interval and frame count after each mark
    std::vector<int> passed;  // per write: 1 when the count had passed the new length, 0 when not, -1 no mark
  };
  struct Port {
    std::vector<Start> starts;
    std::vector<Mark> marks;
    std::map<int64_t, Tally> tallies;
    std::vector<Dropped> dropped;
    std::vector<Anchor> anchors;
    std::vector<std::vector<int>> choices;  // surviving choice vectors of the ambiguous writes
    std::vector<uint64_t> triggers[4];
    size_t marks_checked = 0;
    int64_t triggers_checked = 0;  // interval ends whose triggers have been judged
    uint64_t anchor_failures = 0;
  };
  struct Expected {
    bool zero = false;
    bool counts_known = false;
    uint32_t positive = 0;
    uint32_t negative = 0;
    int flag = 0;  // 0 clear, 1 set, 2 either
  };
  struct BinRead {
    uint32_t address = 0;
    uint32_t data = 0;
    uint32_t flag = 0;
    uint64_t present = 0;
    uint64_t ack = 0;
  };

  Port& port(int p) { return ports_[static_cast<size_t>(p)]; }
  int64_t start_before(const Port& port, uint64_t cycle) const;
  void map_start(int p, int64_t start, int64_t model);
  bool run_throughout(int channel, uint64_t first, uint64_t last) const;
  bool down_within(int channel, uint64_t first, uint64_t last) const;
  std::vector<int> ambiguous_writes(int p) const;
  Timeline timeline(int p, const std::vector<int>& choice) const;
  std::vector<Timeline> timelines(int p);
  bool anchor_fits(int p, const Timeline& line, const Anchor& anchor, std::string* states) const;
  void anchor(int p, uint32_t value, uint64_t present, uint64_t ack);
  uint64_t mark_cycle(const Port& port, const Timeline& line, int64_t interval) const;
  Expected expected(int p, const Timeline& line, int64_t interval, int index, int level) const;
  size_t marks_before(int p, uint64_t cycle) const;
  std::pair<int64_t, int64_t> interval_span(int p, const Timeline& line, uint64_t present, uint64_t ack) const;
  void check_bin(const BinRead& read, const std::vector<Timeline>& lines);
  void check_marks(int p, uint64_t now);
  void check_triggers(int p, uint64_t upto);
  std::array<int32_t, 6> limits_at(uint64_t cycle, bool* either) const;
  void history_check(const std::vector<int>& ports);
  void interval_write(uint32_t value);
  void limits_write(const std::vector<std::string>& args);

  HistoryHooks hooks_;
  std::array<Port, otn::kPorts> ports_;
  std::array<std::vector<std::pair<uint64_t, bool>>, otn::kChannels> run_;
  std::vector<IntervalWrite> interval_writes_;
  std::vector<LimitWrite> limit_writes_;
  uint64_t reset_cycle_ = 0;
  int pending_ = 0;
  std::vector<BinRead> bin_reads_;
  bool used_ = false;
  bool bound_ = false;

  // totals
  uint64_t bins_ = 0;
  uint64_t bins_nonzero_ = 0;
  uint64_t bins_flagged_ = 0;
  uint64_t bins_flag_either_ = 0;
  uint64_t bins_either_ = 0;
  uint64_t bins_wrapped_ = 0;
  uint64_t bins_zero_ = 0;
  uint64_t unpredicted_ = 0;
  uint64_t anchors_ = 0;
  uint64_t marks_ = 0;
  uint64_t triggers_ = 0;
  uint64_t triggers_either_ = 0;
  uint64_t quiet_ = 0;
  uint64_t passed_ = 0;
  uint64_t reached_ = 0;
  uint64_t reset_reads_ = 0;
  uint64_t overrun_reads_ = 0;
};

}  // namespace tb
