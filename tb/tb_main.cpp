#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdut.h"
#include "Vdut__Dpi.h"
#include "verilated.h"
#include "verilated_sym_props.h"

#include "dpll.h"
#include "eth_host.h"
#include "internal.h"
#include "otn_model.h"
#include "sdram_model.h"
#include "tb_case.h"
#include "tb_client.h"
#include "tb_mdio.h"
#include "tb_events.h"
#include "tb_history.h"
#include "tb_limits.h"
#include "tb_report.h"
#include "tb_row_miss.h"
#include "tb_slip.h"
#include "tb_stall.h"
#include "tb_trace.h"

#ifndef TB_PAYLOAD_COLUMNS
#error "TB_PAYLOAD_COLUMNS must match the PAYLOAD_COLUMNS of the Verilated core"
#endif

// must match the TRACE_ADDR_WIDTH of the Verilated core, whose default is the whole SDRAM
#ifndef TB_TRACE_ADDR_WIDTH
#define TB_TRACE_ADDR_WIDTH 24
#endif

namespace tb {

namespace {

// register map
constexpr uint32_t kRegId = 0x000;
constexpr uint32_t kRegScratch = 0x004;
constexpr uint32_t kRegPortMode = 0x008;
constexpr uint32_t kRegChanBmp = 0x00C;
constexpr uint32_t kRegFNominal2g5 = 0x010;
constexpr uint32_t kRegFNominal10g = 0x014;
constexpr uint32_t kRegKp = 0x018;
constexpr uint32_t kRegKi = 0x01C;
constexpr uint32_t kRegPortAlarm = 0x024;
constexpr uint32_t kRegFifoAlarm = 0x028;
constexpr uint32_t kRegChanAlarm = 0x02C;
constexpr uint32_t kRegOhAddr = 0x030;
constexpr uint32_t kRegOhData = 0x034;
constexpr uint32_t kRegCounterOverrun = 0x038;
constexpr uint32_t kRegPortStatus = 0x040;
constexpr uint32_t kRegChanStatus = 0x080;
constexpr uint32_t kRegChanFreq = 0x0C0;
constexpr uint32_t kRegJcCounters = 0x100;
constexpr uint32_t kRegFasErrors = 0x300;
constexpr uint32_t kRegAlignLosses = 0x310;
constexpr uint32_t kRegHistInterval = 0x320;
constexpr uint32_t kRegHistBinAddr = 0x324;
constexpr uint32_t kRegHistBinData = 0x328;
constexpr uint32_t kRegHistBinFlag = 0x32C;
constexpr uint32_t kRegHistIntervals = 0x330;  // + 4p
constexpr uint32_t kRegHistOdtuLow = 0x340;
constexpr uint32_t kRegHistOdtuHigh = 0x344;
constexpr uint32_t kRegHistOpu1Low = 0x348;
constexpr uint32_t kRegHistOpu1High = 0x34C;
constexpr uint32_t kRegHistOpu2Low = 0x350;
constexpr uint32_t kRegHistOpu2High = 0x354;
constexpr uint32_t kRegHistOverrun = 0x358;
constexpr uint32_t kRegSlipCount = 0x380;      // + 4c
constexpr uint32_t kRegLastSlip = 0x3C0;       // + 4c
constexpr uint32_t kDesignId = 0x4F544E01;

constexpr uint32_t kRegTraceCtrl = 0x400;
constexpr uint32_t kRegTraceCmd = 0x404;
constexpr uint32_t kRegTraceChanMask = 0x408;
constexpr uint32_t kRegTraceStatus = 0x410;
constexpr uint32_t kRegTraceStopAddr = 0x414;
constexpr uint32_t kRegTraceTrigAddr = 0x418;
constexpr uint32_t kRegTraceWritten = 0x41C;
constexpr uint32_t kRegTracePostCount = 0x420;
constexpr uint32_t kRegTraceLost = 0x424;
constexpr uint32_t kRegSdramStatus = 0x428;
constexpr uint32_t kRegTraceGapAddr = 0x42C;
// the trace status and the four shadow registers, as the trace status request reads them
const std::vector<uint32_t> kTraceHeldReads = {kRegTraceStatus, kRegTraceStopAddr, kRegTraceTrigAddr,
                                               kRegTraceWritten, kRegTraceGapAddr};

constexpr uint32_t kRegMacHigh = 0x800;
constexpr uint32_t kRegMacLow = 0x804;
constexpr uint32_t kRegIpAddress = 0x808;
constexpr uint32_t kRegDomainReset = 0x80C;
constexpr uint32_t kRegEthRxGood = 0x810;
constexpr uint32_t kRegEthRxBadFcs = 0x814;
constexpr uint32_t kRegEthRxDropped = 0x818;
constexpr uint32_t kRegMgmtRepeats = 0x81C;
constexpr uint32_t kRegEthTxFrames = 0x820;
constexpr uint32_t kRegMgmtReplyDropped = 0x824;
constexpr uint32_t kRegMgmtAlarm = 0x834;
constexpr uint32_t kCoreLimit = 0x500;  // below this an access crosses to the core

constexpr uint32_t kTraceStart = 0x1;
constexpr uint32_t kTraceTrigger = 0x2;
constexpr uint32_t kTraceStop = 0x4;
constexpr uint32_t kStatusRunning = 0x1;
constexpr uint32_t kStatusStopped = 0x4;
constexpr uint32_t kStatusWrapped = 0x8;
constexpr uint32_t kStatusSdramReady = 0x10;
constexpr uint32_t kStatusOverflow = 0x20;
constexpr uint32_t kStatusLost = 0x40;
constexpr uint32_t kStatusTriggered = 0x2;
constexpr uint32_t kStatusGap = 0x80;
const char* const kStatusNames[8] = {"running", "triggered", "stopped", "wrapped", "ready", "overflow", "lost", "gap"};

constexpr int kCounters = 8;
const char* const kCounterNames[kCounters] = {"ODTU_NEG", "ODTU_POS", "ODTU_POS2", "ODTU_DISAGREE",
                                              "OPU_NEG",  "OPU_POS",  "OPU_DISAGREE", "JC_INVALID"};

constexpr int64_t kFemto = 1000000000000000LL;
constexpr double kSdramClockHz = 100e6;
constexpr double kEthClockHz = 125e6;
constexpr uint64_t kAckTimeout = 256;
constexpr size_t kBatchLimit = 64;           // registers in one request
constexpr uint64_t kFirstCycleLimit = 1;     // core cycles from the core reset end to the held request
constexpr uint64_t kCoreRegsAckLatency = 3;  // cycles from a request taken to its reg_ack
constexpr uint64_t kTraceAckLatency = 2;
constexpr uint64_t kHistoryAckLatency[2] = {3, 7};  // chan_history, least and most
constexpr uint32_t kTraceChunk = 256;
constexpr uint32_t kFirstReadWords = 16;     // trace read held over an sdram reset
constexpr uint32_t kKeptReadLimit = 2048;    // words of a kept capture read back after an sdram reset
constexpr uint32_t kRowWords = 2048;         // from a row of one bank to the next row of that bank
constexpr uint32_t kGapZeroLimit = 256;      // zero words of one emptied write command
// line samples from the end of a line-receive reset to the first word after the
// gap, 8 line-receive cycles for the restart of the raw FIFO
constexpr int64_t kGapResumeSamples = 16;
// raw words from the trigger word to the line position at the effect of a
// TRACE_CMD trigger, as the interface reference bounds them
constexpr int64_t kTriggerLagMin = 0;
constexpr int64_t kTriggerLagMax = 264;
constexpr int64_t kTriggerEffectWords = 2;
// sdram_clk cycles from the end of an sdram reset to the LOAD MODE REGISTER at
// the model. ready rises after 61, and the command reaches the model 3 cycles
// later.
constexpr int64_t kWarmModeCycles = 64;
constexpr uint32_t kTraceWords = 1u << TB_TRACE_ADDR_WIDTH;
constexpr uint64_t kModeFlushCycles = 200;  // tx_clk cycles from a mode write to fill at the pins
// from the decision of the last frame in the old mapping to a late CHAN_BMP
// write, so that the write lands in the first third of the next frame
constexpr double kLateWrite = 4.5e-6;
constexpr uint64_t kSampleMargin = 8;       // core cycles around a register read where a DPLL sample may land either way
constexpr double kDelayErrors = 20e-6;      // random bits on a port while its lane offsets change
constexpr uint64_t kRecordWait = 256;        // longest wait of a record in its slot, with margin
constexpr uint64_t kPhaseStartEdges = 4;    // line_clk edges after power-on before line_phase must alternate

// overhead store of port_oh: PSI by multiframe count, then 16 bytes per row
constexpr uint32_t kOhRowBase = 0x100;

int64_t to_fs(double seconds) { return static_cast<int64_t>(std::llround(seconds * 1e15)); }

struct Clock {
  otn::Clock model;
  int64_t shift = 0;
  uint64_t cycle = 0;  // next rising edge
  bool level = false;
  bool running = true;
  bool stop_requested = false;
  int64_t next = 0;

  int64_t rising(uint64_t n) const { return to_fs(model.time_at(static_cast<double>(n))) + shift; }
  int64_t falling(uint64_t n) const { return to_fs(model.time_at(static_cast<double>(n) + 0.5)) + shift; }
};

struct LineClock {
  std::unique_ptr<otn::LinePort> port;
  std::vector<LaneStaller> stallers;
  int64_t shift = 0;
  uint64_t edge = 0;  // next rising edge of the model
  bool level = false;
  bool running = true;
  bool stop_requested = false;
  int64_t next = 0;
  int64_t errors_until = 0;
  uint8_t window[otn::kLanes] = {};
  bool phase_last = false;
  uint64_t phase_samples = 0;
  uint64_t phase_repeats = 0;

  int64_t rising(uint64_t n) const { return to_fs(port->edge_time(n)) + shift; }
  int64_t falling(uint64_t n) const { return (rising(n) + rising(n + 1)) / 2; }
};

// one register access as the bridge must present it to the core
struct Access {
  bool write = false;
  uint32_t addr = 0;
  uint32_t data = 0;
  bool seen = false;
  bool acked = false;
  uint64_t present = 0;
  uint64_t ack = 0;
  uint32_t rdata = 0;
  std::function<void(uint32_t data, uint64_t present, uint64_t ack)> done;
};

struct RegOp {
  bool write = false;
  uint32_t addr = 0;
  uint32_t data = 0;
  std::function<void(uint32_t data, uint64_t present, uint64_t ack)> done;
  std::shared_ptr<Access> access;
};

// reset bits of DOMAIN_RESET
enum Domain { kCore, kRx0, kRx1, kRx2, kRx3, kTx, kSdram, kEthRx, kEthTx, kDomains };
const char* const kDomainNames[kDomains] = {"core", "rx 0", "rx 1", "rx 2", "rx 3", "tx", "sdram", "eth_rx", "eth_tx"};

struct DomainReset {
  bool in_reset = true;
  bool armed = false;            // a reset write is on its way
  bool asserted = false;         // since the write
  uint64_t reply_end = 0;        // eth_tx edge of the last byte of the write's reply
  bool reply_seen = false;
  uint64_t assert_edge = 0;      // eth_tx edges complete when the reset asserted
  uint64_t count = 0;            // resets seen since power-on
  uint64_t release_cycle = 0;    // core cycle, for the core domain
  int64_t release_time = 0;
};

// a line-receive reset of the captured port, as sample places in the raw log
struct RxGap {
  int64_t asserted = 0;
  int64_t released = -1;
};

struct Checker {
  std::string kind;
  std::string path;
  int index = -1;
};

struct ChannelDpll {
  std::unique_ptr<otn::Dpll> model;
  bool ran = false;
  bool unchecked = false;
  bool follower = false;
  int state = 0;
  uint64_t compared = 0;
  bool went_down = false;

  // model state before the last sample, for a register read that the sample may overtake
  uint64_t sample_cycle = 0;
  bool locked_before = false;
  uint32_t freq_before = 0;
};

struct EventRecord {
  int channel;
  bool odtu;
  RtlEvent event;
};

struct ClearWindow {
  uint64_t present = 0;
  uint64_t ack = 0;
};

// a changed channel whose decisions place the CHAN_BMP write of a set_bmp step
struct MapLead {
  int channel;
  bool odtu;
  uint8_t first_mfas;  // first frame in the new mapping
  int frames_before;   // its decisions that must be seen before the write
};

// the frame of a 10G port in which a CHAN_BMP write of bit 4p must take over
struct Takeover {
  bool armed = false;
  bool acked = false;
  bool old_bmp = false;
  bool new_bmp = false;
  uint64_t effect = 0;   // first core cycle with the new CHAN_BMP
  uint8_t line_mfas = 0;  // first frame that the line sends in the new mapping
  int line = 0;
  bool late = false;  // written inside the first frame sent in the new mapping
};

// management counters and SCRATCH, read without clearing
struct MgmtCounts {
  uint32_t good = 0;
  uint32_t bad_fcs = 0;
  uint32_t dropped = 0;
  uint32_t repeats = 0;
  uint32_t alarm = 0;
  uint32_t scratch = 0;
};

void expect_rise(const char* what, uint32_t before, uint32_t after, uint32_t rise) {
  if (after - before != rise) Report::get().fail("%s rose by %u, expected %u", what, after - before, rise);
}

std::vector<int> bracket_numbers(const std::string& path) {
  std::vector<int> out;
  for (size_t i = 0; i < path.size(); ++i)
    if (path[i] == '[') out.push_back(std::atoi(path.c_str() + i + 1));
  return out;
}

}  // namespace

class Harness {
 public:
  Harness(const Case& spec, VerilatedContext* context);
  int run(double wall_limit);

  int register_checker(const char* kind, const char* path);
  void checker_fail(int id, const char* what, int lane, int value);
  void window(int id, int lane, int armed);
  void chan_state(int id, int state, int follow, uint32_t f_nominal, uint32_t kp, uint32_t ki);
  void dpll_sample(int id, int fill, uint32_t freq, int locked, uint32_t f_nominal, uint32_t kp, uint32_t ki);
  void bridge_drop(int id);
  void trace_sample(int id, int state, int locked, int holdover, int fill, uint32_t freq);
  void trace_frame(int channel, int state, int locked, int holdover, int fill, uint32_t freq, uint32_t frame);
  void resets(int core_rst_n, int rx_rst_n, int tx_rst_n, int sdram_rst_n, int eth_rx_rst_n, int eth_tx_rst_n,
              int clock_present);
  void bridge(int rst_n, int valid, int write, uint32_t addr, uint32_t wdata, int ack, uint32_t rdata);
  void trace_request(int rst_n, int valid, int ack, int busy);
  void trace_write(int count);
  void jc_decision(int id, int mode, int mfas);
  // flops hold random values until the power-on reset reaches them
  SlipWatch* slips() { return dut_->por_n ? &slips_ : nullptr; }
  uint64_t core_cycle() const { return core_cycle_; }

 private:
  // clocks and edges
  void schedule_line(int port);
  void line_edge(int port);
  void line_phase_sample(int port, bool phase);
  void core_edge();
  void tx_edge();
  void sdram_edge();
  void eth_rx_edge();
  void eth_tx_edge();
  void host_errors();
  void after_core_rise();
  void after_tx_rise();
  void at(int64_t time, std::function<void()> action) { actions_.emplace(time, std::move(action)); }
  int64_t async_delay() { return static_cast<int64_t>(random_() % 20000000ULL); }

  // register port
  void reg(bool write, uint32_t addr, uint32_t data,
           std::function<void(uint32_t, uint64_t, uint64_t)> done = nullptr);
  void reg_expect(uint32_t addr, uint32_t value, const char* what);
  void reg_pump();
  void batch_done(const eth::Reply& reply);
  bool mgmt_ready() const;
  bool reg_idle() const { return reg_ops_.empty() && !batch_active_ && mgmt_pending_ == 0 && host_->idle(); }
  void expect_access(const std::shared_ptr<Access>& access) { core_expected_.push_back(access); }
  void program();
  void reset_domain(const std::vector<int>& domains, uint32_t bits, const std::string& held_read = "");
  void trace_read_after_core_reset(const eth::Reply& reply);
  void reset_reply(int domain, const eth::Reply& reply, const char* what);
  void status_after_rx_reset(int port, const eth::Reply& reply, size_t item);
  void hold_host_until(int domain);
  eth::Request read_request(const std::vector<uint32_t>& addresses) const;
  eth::Request write_request(const std::vector<std::pair<uint32_t, uint32_t>>& writes) const;
  bool reply_ok(const eth::Reply& reply, const char* what, uint8_t status = eth::kStatusDone);
  void clear_counters();
  void check_overhead(int port);

  // checks
  void attach_port(int port);
  void interrupt(const std::vector<int>& ports, bool streams_only, const std::string& cause);
  void interrupt_end(const std::vector<int>& ports, bool streams_only);
  void interrupt_channels(const std::vector<int>& channels, const std::string& cause);
  void guard_others(const std::vector<int>& affected,
                    const std::string& reason = "a configuration write that changes nothing it uses");

  // line lane faults
  static bool lane_step(const std::string& verb);
  void lane_disturbance(int port, const std::string& cause);
  void begin_lane_step(const Step& step);
  bool lane_step_done(const Step& step);
  void expect_port(const std::vector<int>& ports, bool aligned, uint32_t losses, int line);
  bool lane_total(const std::string& name, uint64_t* value) const;
  void finish_lane_checks();

  bool decided(const MapLead& lead, int frames_before) const;
  bool acquired(std::string* missing);
  void events_cycle();
  void start_final();
  bool fas_errors_planned(int port) const;
  void check_counter(int channel, int counter, uint32_t value, uint64_t present, uint64_t ack);
  void check_dpll_reads(int channel, uint32_t status, uint64_t status_present, uint32_t freq, uint64_t freq_present);
  uint64_t total(const std::string& name) const;
  void finish_checks();
  void summary(double wall);

  // management and trace checks
  using ReplyCheck = std::function<void(const eth::Reply&)>;
  std::vector<std::shared_ptr<Access>> expect_request(const eth::Request& request);
  void accesses_done(const std::vector<std::shared_ptr<Access>>& accesses, const std::string& what);
  void mgmt_send(const eth::Request& request, const char* what, ReplyCheck check, uint8_t status = eth::kStatusDone);
  void mgmt_read(const std::vector<uint32_t>& addresses, const char* what, ReplyCheck check);
  void mgmt_write(const std::vector<std::pair<uint32_t, uint32_t>>& writes, const char* what, ReplyCheck check = {});
  void mgmt_check(const std::string& name);
  using Stage = std::function<void(std::function<void()> next)>;
  bool mgmt_error_check(const std::string& name);
  void mgmt_sequence(std::vector<Stage> stages);
  void mgmt_then(const eth::Request& request, const char* what, uint8_t status, ReplyCheck check,
                 std::function<void()> then);
  void mgmt_counts(const char* what, std::function<void(const MgmtCounts&)> check, std::function<void()> then);
  void mgmt_frame_errors();
  void mgmt_request_errors();
  void mgmt_address_change();
  void mgmt_unmapped_reads();
  uint16_t raw_sequence() { return static_cast<uint16_t>(host_->sequence() + 0x4000 + raw_frames_++); }
  void stall_core_in_reset();
  void held_access_acked(uint32_t addr, uint64_t ack);
  void trace_start(const std::vector<std::string>& args);
  void trace_command(uint32_t command, const char* what);
  void trace_unload(uint32_t first, uint32_t count, std::function<void(uint32_t, const std::vector<uint32_t>&)> chunk,
                    std::function<void()> finished);
  void trace_check_events();
  void check_lost(uint32_t status, uint32_t lost, const TraceMissing& missing);
  void trace_check_raw();
  void trace_busy();
  void trace_check_kept();
  void first_read_done(const eth::Reply& reply);

  // mdio, phy reset, parity and trace register checks
  void mdio_frame(uint32_t command, std::function<void(uint32_t status)> done);
  void mdio_wait(size_t index, std::function<void(uint32_t status)> done);
  void mdio_check();
  void phy_reset_check();
  void phy_pulse_wait(uint64_t reply_edge, uint64_t pulses_before, int64_t deadline, std::function<void()> done);
  void parity_inject(int channel, int count);
  bool parity_flip(int channel);
  void parity_check();
  void final_registers();
  void trace_registers_check();
  void trace_shadow_check();
  void trace_arm(const std::vector<std::string>& args);
  void trace_expect(const std::vector<std::string>& args);
  void trace_check_gap();
  uint64_t capture_words() const { return sdram_model_->stats().words_written - stats_at_start_.words_written; }
  uint32_t sdram_index(uint32_t word) const;

  // trace and sdram error paths
  void trace_status_step(const std::vector<std::string>& flags, int line);
  void trace_start_stop();
  void trace_check_gaps();
  void trace_check_core_reset();
  void check_core_reset_records(uint32_t stop, const std::vector<uint32_t>& words);
  void row_miss_reads(int rounds);
  void row_miss_writes(int rounds);
  void row_miss_round(int round, int rounds);
  void row_miss_settle(int round, int rounds, int polls);
  void reset_queued_sdram();
  void reset_queued_eth_rx();
  RowMissWatch row_misses_;
  std::vector<RxGap> rx_gaps_;
  uint64_t trace_start_edge_ = 0;
  uint64_t trace_gaps_ = 0;
  uint64_t trace_gap_zeros_ = 0;
  uint64_t queued_reset_count_ = 0;

  // steps
  void poll_steps();
  void begin_step(const Step& step);
  bool step_done(const Step& step);

  // line frame errors and DPLL limits
  void frame_error(const Step& step);
  void disturb_port_frames(int port, const std::string& cause);
  void disturb_channel_frame(int channel, const std::string& cause);
  void resume_checks(int channel);
  void expect_register(const Step& step);
  void set_nominal(const Step& step);
  uint32_t dpll_register(uint32_t addr);
  void dpll_write(uint32_t addr, uint32_t value);
  bool follow_params(ChannelDpll& channel, int c, int fill, uint32_t freq, const otn::DpllParams& reported);
  void nominal_pulse(const Step& step);
  void pulse_sample(int c);
  void toggle_mode(const std::vector<int>& ports, int writes, const std::string& cause);
  bool dpll_reached(const Step& step, bool report);

  // frame slips
  void slip_step(const Step& step);
  bool slip_step_done(const Step& step);
  void slip_cause_check(int line);
  void drop_references(int port) { line_[static_cast<size_t>(port)].port->drop_references(); }

  Case spec_;
  VerilatedContext* context_;
  std::unique_ptr<Vdut> dut_;
  std::mt19937_64 random_;

  int64_t now_ = 0;
  std::array<LineClock, otn::kPorts> line_;
  Clock core_;
  Clock tx_;
  Clock sdram_;
  Clock eth_rx_;
  Clock eth_tx_;
  std::multimap<int64_t, std::function<void()>> actions_;
  uint64_t core_cycle_ = 0;
  uint64_t tx_cycle_ = 0;
  uint64_t line_nibbles_ = 0;
  uint64_t sdram_cycle_ = 0;
  uint64_t eth_rx_cycle_ = 0;
  uint64_t eth_tx_cycle_ = 0;

  // management port, the host and the SDRAM
  std::unique_ptr<eth::Host> host_;
  std::unique_ptr<sdram::SdramModel> sdram_model_;
  size_t host_errors_seen_ = 0;
  uint64_t sdram_errors_seen_ = 0;
  bool phy_released_ = false;
  bool tx_dv_ = false;
  uint64_t tx_last_dv_edge_ = 0;
  int hold_domain_ = -1;          // host held until this domain's reset ends
  bool hold_byte_valid_ = false;
  eth::RgmiiByte hold_byte_;
  int64_t hold_release_time_ = 0;

  // register requests
  std::deque<RegOp> reg_ops_;
  std::vector<RegOp> batch_;
  bool batch_active_ = false;
  uint64_t batch_sent_ = 0;
  int mgmt_pending_ = 0;
  std::deque<std::shared_ptr<Access>> core_expected_;
  std::deque<std::function<void()>> deferred_;
  uint64_t reg_done_ = 0;
  uint64_t reg_first_cycle_ = 0;
  bool bridge_held_ = false;
  uint64_t requests_ = 0;

  // bridge handshake at the core
  bool bridge_active_ = false;
  std::shared_ptr<Access> bridge_current_;
  uint64_t bridge_present_ = 0;
  uint64_t bridge_seen_ = 0;
  uint64_t bridge_last_ack_ = UINT64_MAX - 1;
  uint64_t bridge_unexpected_ = 0;
  uint64_t trace_requests_ = 0;
  uint64_t trace_refused_ = 0;
  int64_t trace_request_first_ = -1;  // sdram cycles from the sdram reset end to the first trace request

  // reset state from the probe
  bool probe_seen_ = false;
  int core_rst_n_ = 0;
  int rx_rst_n_ = 0;
  int tx_rst_n_ = 0;
  int sdram_rst_n_ = 0;
  int eth_rx_rst_n_ = 0;
  int eth_tx_rst_n_ = 0;
  int clock_present_ = 0;
  bool core_released_ = false;
  bool tx_released_ = false;
  uint64_t core_resets_seen_ = 0;
  std::array<DomainReset, kDomains> domains_{};
  std::array<uint64_t, kDomains> reset_started_{};
  uint64_t sdram_release_cycle_ = 0;
  uint64_t sdram_mode_cycle_ = 0;   // first LOAD MODE REGISTER after the last sdram reset
  uint64_t sdram_mode_sets_ = 0;
  bool kept_running_ = false;       // the capture ran when the sdram reset came
  bool kept_capture_ = false;
  int64_t first_read_place_ = -1;   // line place of the words that the first read returned

  // trace
  TraceExpect trace_expect_;
  std::array<size_t, otn::kChannels> sample_record_{};
  RawLog raw_log_;
  bool trace_raw_ = false;
  int trace_port_ = 0;
  uint32_t trace_post_ = 0x00800000;
  uint64_t trace_start_cycle_ = 0;
  uint64_t trace_trigger_cycle_ = 0;
  uint64_t trace_trigger_edge_ = 0;
  uint64_t trace_stop_cycle_ = 0;
  bool trace_started_ = false;
  uint32_t trace_status_[4] = {};
  uint64_t trace_records_ = 0;
  uint64_t trace_lost_ = 0;
  uint64_t trace_words_checked_ = 0;
  uint64_t trace_wraps_ = 0;
  uint32_t capture_written_ = 0;
  uint64_t lost_reset_count_ = 0;
  uint16_t raw_frames_ = 0;
  int64_t core_hold_ = 0;         // core_clk held low for this long once the core is in reset
  bool held_pending_ = false;
  uint64_t held_release_ = 0;
  uint64_t held_taken_ = 0;
  uint64_t expected_repeats_ = 0;
  bool trace_stopped_ = false;
  int64_t trace_start_time_ = 0;
  int64_t trace_stopped_time_ = 0;
  sdram::SdramStats stats_at_start_;
  int64_t trace_poll_ = 0;
  int trace_write_words_ = 0;     // size of the last write command issued by the store, 0 once taken

  // mdio, phy reset, parity and trace registers
  MdioPhy mdio_phy_;
  size_t mdio_errors_seen_ = 0;
  uint64_t mdio_accepted_ = 0;
  uint64_t phy_pulses_ = 0;
  uint64_t phy_assert_edge_ = 0;
  uint64_t phy_release_edge_ = 0;
  std::array<uint64_t, otn::kChannels> parity_expected_{};
  uint64_t parity_flips_ = 0;
  uint32_t trace_armed_post_ = 0;
  uint64_t trace_arm_disagree_ = 0;
  uint64_t trace_arm_invalid_ = 0;
  uint64_t phy_pulses_expected_ = 0;
  uint64_t parity_core_resets_ = 0;

  // checkers bound in the RTL
  std::vector<Checker> checkers_;
  std::map<std::pair<int, int>, bool> armed_;
  uint64_t checker_failures_ = 0;

  // client side
  ClientLanes lanes_;
  std::vector<std::unique_ptr<StreamCheck>> channel_streams_;
  std::vector<std::unique_ptr<StreamCheck>> port_streams_;
  std::vector<std::unique_ptr<EventCheck>> odtu_checks_;
  std::vector<std::unique_ptr<EventCheck>> opu_checks_;
  std::unique_ptr<HistoryCheck> history_;
  std::array<ChannelDpll, otn::kChannels> dpll_;
  std::vector<EventRecord> event_log_;
  std::array<std::array<ClearWindow, kCounters>, otn::kChannels> counter_clear_;
  std::array<ClearWindow, otn::kPorts> fas_clear_;
  std::array<ClearWindow, otn::kPorts> align_clear_;
  bool needs_clear_ = true;
  int clear_pending_ = 0;
  uint64_t clears_ = 0;

  // what happened since the last clear, for the alarms
  std::array<bool, otn::kPorts> port_disturbed_{};
  std::array<bool, otn::kPorts> clock_stopped_{};
  std::array<bool, otn::kPorts> expect_down_{};
  std::array<bool, otn::kChannels> chan_disturbed_{};
  std::array<bool, otn::kChannels> expect_chan_down_{};
  std::array<bool, otn::kChannels> guard_down_{};
  std::string guard_reason_;

  // line lane faults
  int fault_port_ = -1;
  uint64_t faulty_markers_before_ = 0;
  uint64_t errored_planned_ = 0;

  bool tx_reset_seen_ = false;
  bool in_tx_reset_ = false;
  uint64_t tx_drop_grace_ = 0;
  uint64_t bridge_drops_ = 0;
  uint64_t bridge_drops_total_ = 0;
  uint64_t fas_errors_ = 0;
  uint64_t align_losses_ = 0;
  uint64_t dpll_locked_ = 0;
  uint64_t dpll_unlocks_ = 0;
  uint64_t overhead_reads_ = 0;
  int overhead_pending_ = 0;
  std::array<uint32_t, otn::kChannels> final_status_{};
  std::array<uint64_t, otn::kChannels> final_status_present_{};
  std::array<uint64_t, kCounters> counter_totals_{};

  // steps
  size_t step_index_ = 0;
  bool step_started_ = false;
  int64_t step_start_ = 0;
  int64_t step_deadline_ = 0;
  int step_pending_ = 0;
  int wait_phase_ = 0;
  std::array<uint64_t, otn::kPorts> stop_tx_cycle_{};
  std::vector<MapLead> map_leads_;
  std::array<Takeover, otn::kPorts> takeover_{};
  std::array<std::deque<uint64_t>, otn::kPorts> frame_starts_;
  std::array<uint64_t, otn::kPorts> mode_pending_{};  // PORT_MODE effect cycle, until the next frame start
  std::array<uint64_t, otn::kPorts> toggle_pending_{};  // the same for the last write of mode_toggle
  uint64_t takeovers_ = 0;
  std::vector<int> map_affected_;
  uint32_t map_value_ = 0;
  bool map_sent_ = false;
  bool map_late_ = false;
  int64_t map_send_at_ = 0;
  std::array<std::array<int, otn::kChannels>, 2> last_mfas_;
  bool final_started_ = false;
  bool finished_ = false;
  bool aborted_ = false;
  int final_pending_ = 0;
  std::vector<std::function<void()>> final_checks_;

  // line frame errors and DPLL limits
  std::array<bool, otn::kChannels> resume_on_run_{};
  bool follow_params_ = false;
  int dpll_writes_pending_ = 0;
  uint64_t dpll_write_cycle_ = 0;
  std::map<uint32_t, uint32_t> dpll_written_;
  int pulse_channel_ = -1;
  int pulse_phase_ = 0;
  uint32_t pulse_addr_ = 0;
  uint32_t pulse_word_ = 0;
  uint32_t pulse_restore_ = 0;
  bool pulse_restart_ = false;
  int pulse_line_ = 0;
  uint64_t dpll_saturated_ = 0;
  uint64_t dpll_clamped_ = 0;

  // frame slips
  SlipWatch slips_{[this](bool write, uint32_t addr, uint32_t data, SlipWatch::Done done) {
    reg(write, addr, data, std::move(done));
  }};
  uint64_t raw_image_first_edge_ = 0;
  uint64_t raw_image_end_edge_ = 0;

  // event capture cut by a core reset
  uint16_t trace_mask_ = 0xFFFF;
  std::array<uint32_t, otn::kPorts> frame_count_{};     // at the inputs of trace_top
  std::array<uint32_t, otn::kPorts> frame_at_start_{};
  std::array<uint32_t, otn::kPorts> frame_at_reset_{};
  uint64_t core_reset_cycle_ = 0;                        // last assertion
  bool capture_at_reset_ = false;
  uint64_t core_reset_captures_ = 0;
  uint64_t dpll_clamped_high_ = 0;
};

static Harness* harness = nullptr;

// construction

Harness::Harness(const Case& spec, VerilatedContext* context)
    : spec_(spec), context_(context), dut_(new Vdut{context}), random_(spec.config.seed * 7919 + 17) {
  harness = this;
  for (auto& level : last_mfas_) level.fill(-1);
  otn::Config& config = spec_.config;
  config.keep_bytes = true;
  config.keep_events = true;

  for (int p = 0; p < otn::kPorts; ++p) {
    LineClock& line = line_[static_cast<size_t>(p)];
    line.port.reset(new otn::LinePort(config, p));
    line.shift = static_cast<int64_t>(random_() % 5000000ULL);
    line.next = line.rising(0);
    line.running = spec_.active[static_cast<size_t>(p)];
  }
  for (const Stall& stall : spec_.stalls) {
    LineClock& line = line_[static_cast<size_t>(stall.port)];
    if (line.stallers.empty())
      for (int l = 0; l < otn::kLanes; ++l) line.stallers.emplace_back(random_());
    for (int k = 0; k < stall.count; ++k) {
      int64_t time = to_fs(stall.from + k * stall.every);
      Stall copy = stall;
      at(time, [this, copy]() {
        for (int lane : copy.lanes) line_[static_cast<size_t>(copy.port)].stallers[static_cast<size_t>(lane)].stall(copy.blocks);
      });
    }
  }

  core_.model = otn::Clock(otn::kCoreClockHz, spec_.core);
  core_.shift = static_cast<int64_t>(random_() % 20000000ULL);
  core_.next = core_.rising(0);
  tx_.model = otn::Clock(otn::kLaneCycleHz, spec_.tx);
  tx_.shift = static_cast<int64_t>(random_() % 10000000ULL);
  tx_.next = tx_.rising(0);
  sdram_.model = otn::Clock(kSdramClockHz, spec_.sdram);
  sdram_.shift = static_cast<int64_t>(random_() % 10000000ULL);
  sdram_.next = sdram_.rising(0);
  eth_rx_.model = otn::Clock(kEthClockHz, spec_.eth_rx);
  eth_rx_.shift = static_cast<int64_t>(random_() % 8000000ULL);
  eth_rx_.next = eth_rx_.rising(0);
  eth_tx_.model = otn::Clock(kEthClockHz, spec_.eth_tx);
  eth_tx_.shift = static_cast<int64_t>(random_() % 8000000ULL);
  eth_tx_.next = eth_tx_.rising(0);

  eth::HostConfig host_config;
  host_config.seed = static_cast<uint32_t>(spec_.config.seed * 31 + 7);
  host_config.timeout_cycles = static_cast<uint64_t>(spec_.host_timeout * kEthClockHz);
  host_.reset(new eth::Host(host_config));
  sdram_model_.reset(new sdram::SdramModel(sdram::SdramTiming::at(1e9 / kSdramClockHz)));
  sdram_model_->set_log(nullptr);

  HistoryHooks hooks;
  hooks.reg = [this](bool write, uint32_t addr, uint32_t data, RegDone done) { reg(write, addr, data, done); };
  hooks.cycle = [this]() { return core_cycle_; };
  hooks.powered = [this]() { return dut_->por_n != 0; };
  hooks.idle = [this]() { return reg_idle(); };
  hooks.mode_10g = [this](int p) { return spec_.config.mode_10g[static_cast<size_t>(p)]; };
  hooks.active = [this](int p) { return spec_.active[static_cast<size_t>(p)]; };
  bool history_used = false;
  for (const Step& step : spec_.steps)
    history_used = history_used || HistoryCheck::handles(step.verb) || (step.verb == "reset" && step.args.size() == 2 && step.args[1] == "history");
  history_.reset(new HistoryCheck(hooks, history_used));
  for (int c = 0; c < otn::kChannels; ++c) {
    channel_streams_.emplace_back(new StreamCheck("client " + std::to_string(c)));
    odtu_checks_.emplace_back(new EventCheck("ODTU12/OPU2 decisions of channel " + std::to_string(c)));
    opu_checks_.emplace_back(new EventCheck("OPU1 decisions of channel " + std::to_string(c)));
    for (int level = 0; level < 2; ++level)
      (level == 0 ? odtu_checks_ : opu_checks_).back()->observe(
          [this, c, level](const RtlEvent& event, const otn::JcEvent* model) {
            history_->decision(c, level, event, model);
          });
  }
  for (int p = 0; p < otn::kPorts; ++p) port_streams_.emplace_back(new StreamCheck("10G client of port " + std::to_string(p)));
  for (int p = 0; p < otn::kPorts; ++p) attach_port(p);

  dut_->por_n = 0;
  dut_->line_clk = 0;
  dut_->core_clk = 0;
  dut_->tx_clk = 0;
  dut_->sdram_clk = 0;
  dut_->eth_rx_clk = 0;
  dut_->eth_tx_clk = 0;
  dut_->line_nibble = 0;
  dut_->sdram_dq_in = 0;
  dut_->eth_rxd = 0;
  dut_->eth_rx_ctl = 0;
  dut_->eth_mdio_in = 1;
  at(to_fs(1e-6), [this]() { dut_->por_n = 1; });
}

void Harness::attach_port(int port) {
  otn::LinePort& line = *line_[static_cast<size_t>(port)].port;
  bool mode_10g = spec_.config.mode_10g[static_cast<size_t>(port)];
  std::array<StreamCheck*, otn::kChannels> channels{};
  std::array<StreamCheck*, otn::kPorts> ports{};
  for (int c = 0; c < otn::kChannels; ++c) channels[static_cast<size_t>(c)] = channel_streams_[static_cast<size_t>(c)].get();
  for (int p = 0; p < otn::kPorts; ++p) ports[static_cast<size_t>(p)] = port_streams_[static_cast<size_t>(p)].get();

  for (int t = 0; t < 4; ++t) {
    size_t c = static_cast<size_t>(4 * port + t);
    otn::Queue<otn::JcEvent>* sent_odu2 = &line.transmitter().events(t, otn::JcLevel::kOdu2);
    otn::Queue<otn::JcEvent>* sent_opu1 = &line.transmitter().events(t, otn::JcLevel::kOpu1);
    if (mode_10g) {
      channel_streams_[c]->detach();
      opu_checks_[c]->detach();
      if (t == 0) odtu_checks_[c]->attach(&line.receiver().events(0, otn::JcLevel::kOdu2), sent_odu2);
      else odtu_checks_[c]->detach();
    } else {
      channel_streams_[c]->attach(ExpectedStream({&line.receiver().bytes(t)}));
      odtu_checks_[c]->attach(&line.receiver().events(t, otn::JcLevel::kOdu2), sent_odu2);
      opu_checks_[c]->attach(&line.receiver().events(t, otn::JcLevel::kOpu1), sent_opu1);
    }
  }
  if (mode_10g) {
    std::vector<otn::Queue<uint8_t>*> queues;
    for (int t = 0; t < 4; ++t) queues.push_back(&line.receiver().bytes(t));
    port_streams_[static_cast<size_t>(port)]->attach(ExpectedStream(queues));
  } else {
    port_streams_[static_cast<size_t>(port)]->detach();
  }
  lanes_.set_streams(channels, ports);
  lanes_.set_port(port, mode_10g, true);
  slips_.attach(port, &line);
}

// checkers

int Harness::register_checker(const char* kind, const char* path) {
  Checker checker;
  checker.kind = kind;
  checker.path = path;
  std::vector<int> numbers = bracket_numbers(checker.path);
  if (checker.kind == "chan_buffer") {
    if (numbers.size() >= 2) checker.index = 4 * numbers[numbers.size() - 2] + numbers.back();
    else if (numbers.size() == 1) checker.index = numbers[0];
  } else if (checker.kind == "port_rx" || checker.kind == "port_tx") {
    if (!numbers.empty()) checker.index = numbers[0];
  } else if (checker.kind == "jc_engine") {
    if (!numbers.empty() && checker.path.find(".overhead.") != std::string::npos) checker.index = numbers[0];
  }
  checkers_.push_back(checker);
  return static_cast<int>(checkers_.size() - 1);
}

void Harness::checker_fail(int id, const char* what, int lane, int value) {
  // flops hold random values until the power-on reset reaches them
  if (!dut_->por_n) return;
  const Checker& checker = checkers_.at(static_cast<size_t>(id));
  // The trace and management units read their FIFOs as a stream and take
  // rd_valid, and cdc_fifo ignores a read while empty, so only the datapath
  // FIFOs must never be read while empty.
  if (checker.kind == "cdc_fifo" && std::strcmp(what, "read from an empty FIFO") == 0 &&
      (checker.path.find(".trace.") != std::string::npos || checker.path.find(".management.") != std::string::npos))
    return;
  ++checker_failures_;
  Report::get().fail("%s %d lane %d: %s (value %d) at %s", checker.kind.c_str(), checker.index, lane, what, value,
                     checker.path.c_str());
}

void Harness::window(int id, int lane, int armed) {
  if (dut_->por_n) armed_[{id, lane}] = armed != 0;
}

void Harness::bridge_drop(int id) {
  if (!dut_->por_n) return;
  ++bridge_drops_;
  ++bridge_drops_total_;
  if (!in_tx_reset_ && core_rst_n_ && tx_rst_n_)
    Report::get().fail("chan_buffer %d: bridge word dropped outside a transmit reset",
                       checkers_.at(static_cast<size_t>(id)).index);
}

void Harness::trace_sample(int id, int state, int locked, int holdover, int fill, uint32_t freq) {
  if (!dut_->por_n || !trace_expect_.active()) return;
  int c = checkers_.at(static_cast<size_t>(id)).index;
  if (c < 0 || c >= otn::kChannels) return;
  ExpectedRecord record;
  record.cycle = core_cycle_;
  record.kind = 2;
  record.channel = c;
  record.body = static_cast<uint32_t>(state & 3) << 28 | static_cast<uint32_t>(locked & 1) << 27 |
                static_cast<uint32_t>(holdover & 1) << 26 | static_cast<uint32_t>(fill & 0xFFF);
  record.freq = freq;
  trace_expect_.add(record);
  sample_record_[static_cast<size_t>(c)] = trace_expect_.size();
}

void Harness::trace_frame(int channel, int state, int locked, int holdover, int fill, uint32_t freq, uint32_t frame) {
  if (!dut_->por_n) return;
  if (channel % 4 == 0) {
    size_t port = static_cast<size_t>(channel / 4);
    frame_count_[port] = frame;
    std::deque<uint64_t>& starts = frame_starts_[port];
    starts.push_back(core_cycle_);
    if (starts.size() > 8) starts.pop_front();
    if (mode_pending_[port] != 0 && mode_pending_[port] != UINT64_MAX && core_cycle_ >= mode_pending_[port]) {
      mode_pending_[port] = 0;
      interrupt_end({channel / 4}, false);
    }
    // the engines run on in the same mode, so their checks end at a match
    if (toggle_pending_[port] != 0 && toggle_pending_[port] != UINT64_MAX && core_cycle_ >= toggle_pending_[port]) {
      toggle_pending_[port] = 0;
      interrupt_end({channel / 4}, true);
      for (size_t c = 4 * port; c < 4 * port + 4; ++c) {
        odtu_checks_[c]->interrupt_end_on_match();
        opu_checks_[c]->interrupt_end_on_match();
      }
    }
  }
  if (!trace_expect_.active()) return;
  ExpectedRecord record;
  record.cycle = core_cycle_;
  record.kind = 4;
  record.channel = channel;
  record.body = static_cast<uint32_t>(state & 3) << 28 | static_cast<uint32_t>(locked & 1) << 27 |
                static_cast<uint32_t>(holdover & 1) << 26 | static_cast<uint32_t>(fill & 0xFFF);
  record.freq = freq;
  record.freq_after = freq;
  trace_expect_.add(record);
}

// Port-level decisions of a 10G port around a CHAN_BMP write of bit 4p. A
// frame that starts before the write takes effect is read in the old mapping,
// and the first frame that starts at or after it in the new one.
void Harness::jc_decision(int id, int mode, int mfas) {
  if (!dut_->por_n) return;
  int p = checkers_.at(static_cast<size_t>(id)).index;
  if (p < 0 || p >= otn::kPorts) return;
  size_t port = static_cast<size_t>(p);
  Takeover& take = takeover_[port];
  const std::deque<uint64_t>& starts = frame_starts_[port];
  if (!take.armed || starts.empty()) return;
  uint64_t start = starts.back();
  bool bmp = mode == 2;
  auto name = [](bool value) { return value ? "BMP" : "AMP"; };

  if (!take.acked || start < take.effect) {
    if (bmp != take.old_bmp)
      Report::get().fail("port %d: decision of MFAS %02x read in %s, its frame started at core cycle %llu, before the "
                         "CHAN_BMP write of line %d took effect", p, mfas, name(bmp),
                         static_cast<unsigned long long>(start), take.line);
    return;
  }

  take.armed = false;
  uint64_t first = start;
  for (uint64_t cycle : starts)
    if (cycle >= take.effect) {
      first = cycle;
      break;
    }
  if (start != first)
    Report::get().fail("port %d: no decision in the frame that started at core cycle %llu, the first after the "
                       "CHAN_BMP write of line %d", p, static_cast<unsigned long long>(first), take.line);
  if (bmp != take.new_bmp) {
    Report::get().fail("port %d: decision of MFAS %02x read in %s, its frame started at core cycle %llu and the "
                       "CHAN_BMP write of line %d took effect at %llu", p, mfas, name(bmp),
                       static_cast<unsigned long long>(start), take.line, static_cast<unsigned long long>(take.effect));
    return;
  }
  if (static_cast<uint8_t>(mfas) != take.line_mfas) {
    Report::get().fail("port %d: the CHAN_BMP write of line %d took effect in the frame of MFAS %02x, the line changed "
                       "its mapping at MFAS %02x", p, take.line, mfas, take.line_mfas);
    return;
  }
  ++takeovers_;
  if (take.late) odtu_checks_[4 * port]->interrupt_end_on_match();
  Report::get().note("port %d: %s from the frame of MFAS %02x, started %llu core cycles after the CHAN_BMP write took "
                     "effect", p, name(bmp), mfas, static_cast<unsigned long long>(start - take.effect));
}

void Harness::chan_state(int id, int state, int follow, uint32_t f_nominal, uint32_t kp, uint32_t ki) {
  if (!dut_->por_n) return;
  int c = checkers_.at(static_cast<size_t>(id)).index;
  if (c < 0 || c >= otn::kChannels) return;
  ChannelDpll& channel = dpll_[static_cast<size_t>(c)];
  int previous = channel.state;
  history_->channel_state(c, state);
  if (trace_expect_.active()) {
    ExpectedRecord record;
    record.cycle = core_cycle_;
    record.kind = 3;
    record.channel = c;
    record.body = static_cast<uint32_t>(previous & 3) << 4 | static_cast<uint32_t>(state & 3);
    trace_expect_.add(record);
  }
  channel.state = state;
  channel.follower = follow != 0;
  if (state == 2 && resume_on_run_[static_cast<size_t>(c)]) resume_checks(c);
  if (state == 0) {
    channel.went_down = true;
    lanes_.allow_restart(c);
    if (guard_down_[static_cast<size_t>(c)]) {
      guard_down_[static_cast<size_t>(c)] = false;
      Report::get().fail("channel %d entered down after %s", c, guard_reason_.c_str());
    }
  }
  if (channel.follower) return;

  if (state == 2) {
    otn::DpllParams params{f_nominal, kp, ki};
    if (!channel.model || (!channel.ran && (channel.model->params().f_nominal != f_nominal ||
                                            channel.model->params().kp != kp || channel.model->params().ki != ki))) {
      channel.model.reset(new otn::Dpll(params));
    } else if (follow_params_ && (channel.model->params().f_nominal != f_nominal ||
                                  channel.model->params().kp != kp || channel.model->params().ki != ki)) {
      channel.model->set_params(params);
    } else if (channel.model->params().f_nominal != f_nominal || channel.model->params().kp != kp ||
               channel.model->params().ki != ki) {
      if (!channel.unchecked) Report::get().note("channel %d: DPLL parameters changed while a holdover word was kept, "
                                                 "its DPLL words are no longer compared", c);
      channel.unchecked = true;
    }
    channel.model->enter_run();
    channel.ran = true;
  } else if (previous == 2 && channel.model) {
    channel.model->leave_run();
  }
}

void Harness::dpll_sample(int id, int fill, uint32_t freq, int locked, uint32_t f_nominal, uint32_t kp,
                          uint32_t ki) {
  if (!dut_->por_n) return;
  int c = checkers_.at(static_cast<size_t>(id)).index;
  if (c < 0 || c >= otn::kChannels) return;
  size_t pending = sample_record_[static_cast<size_t>(c)];
  if (pending != 0) {
    trace_expect_.set_freq_after(pending - 1, freq);
    sample_record_[static_cast<size_t>(c)] = 0;
  }
  ChannelDpll& channel = dpll_[static_cast<size_t>(c)];
  if (channel.follower || channel.unchecked || !channel.model || !channel.model->running()) return;
  const otn::DpllParams& params = channel.model->params();
  if ((params.f_nominal != f_nominal || params.kp != kp || params.ki != ki) &&
      !(follow_params_ && follow_params(channel, c, fill, freq, {f_nominal, kp, ki}))) {
    Report::get().note("channel %d: DPLL parameters changed in run, its DPLL words are no longer compared", c);
    channel.unchecked = true;
    return;
  }
  channel.sample_cycle = core_cycle_ + 1;
  channel.locked_before = channel.model->locked();
  channel.freq_before = channel.model->freq();
  uint32_t expected = channel.model->sample(fill);
  ++channel.compared;
  dpll_saturated_ += channel.model->saturated();
  dpll_clamped_ += channel.model->clamped();
  dpll_clamped_high_ += channel.model->clamped() && channel.model->freq() == 0xFFFFFFFFu;
  if (c == pulse_channel_) pulse_sample(c);
  if (channel.locked_before && !channel.model->locked()) ++dpll_unlocks_;
  if (channel.locked_before != channel.model->locked())
    Report::get().note("channel %d: model DPLL %s at DPLL word %llu", c, channel.model->locked() ? "locked" : "unlocked",
                       static_cast<unsigned long long>(channel.compared));
  if (expected != freq) {
    Report::get().fail("channel %d: DPLL word %u after fill %d, model %u (sample %llu in this run)", c, freq, fill,
                       expected, static_cast<unsigned long long>(channel.compared));
    channel.unchecked = true;
    return;
  }
  if (locked < 0) return;
  if ((locked != 0) != channel.model->locked()) {
    Report::get().fail("channel %d: DPLL lock %d after fill %d, model %d with %d samples in a row within 8 words "
                       "(sample %llu in this run)", c, locked, fill, channel.model->locked() ? 1 : 0,
                       channel.model->lock_count(), static_cast<unsigned long long>(channel.compared));
    channel.unchecked = true;
  }
}

void Harness::resets(int core_rst_n, int rx_rst_n, int tx_rst_n, int sdram_rst_n, int eth_rx_rst_n, int eth_tx_rst_n,
                     int clock_present) {
  int levels = core_rst_n | (rx_rst_n & 0xF) << 1 | tx_rst_n << 5 | sdram_rst_n << 6 | eth_rx_rst_n << 7 |
               eth_tx_rst_n << 8;
  if (!probe_seen_) {
    probe_seen_ = true;
  } else {
    // The marker sequence restarts behind the reset, and a marker can leave
    // between the reset step and the reset itself, so the check restarts here.
    if (!core_rst_n_ && core_rst_n) {
      core_released_ = true;
      for (int l = 0; l < otn::kChannels; ++l) lanes_.relax_markers(l);
    }
    if (!tx_rst_n_ && tx_rst_n) tx_released_ = true;
    if (core_rst_n_ && !core_rst_n) {
      ++core_resets_seen_;
      core_reset_cycle_ = core_cycle_;
      frame_at_reset_ = frame_count_;
      capture_at_reset_ = trace_expect_.active();
      trace_expect_.stop();
      frame_count_.fill(0);
      slips_.core_reset();
      history_->core_reset();
      for (ChannelDpll& channel : dpll_) {
        channel.model.reset();
        channel.ran = false;
        channel.unchecked = false;
        channel.state = 0;
        channel.went_down = true;
      }
      if (bridge_active_) {
        Report::get().note("core reset with a register access at the bridge, address %03x", bridge_current_->addr);
        bridge_active_ = false;
      }
    }
    if (!sdram_rst_n_ && sdram_rst_n) {
      sdram_release_cycle_ = sdram_cycle_ + 1;
      sdram_mode_cycle_ = 0;
    }
    if (raw_log_.active()) {
      int p = raw_log_.port();
      bool before = (rx_rst_n_ >> p) & 1;
      bool after = (rx_rst_n >> p) & 1;
      int64_t sample = static_cast<int64_t>(raw_log_.size());
      if (before && !after) rx_gaps_.push_back({sample, -1});
      if (!before && after && !rx_gaps_.empty() && rx_gaps_.back().released < 0) rx_gaps_.back().released = sample;
    }

    // a healthy clock must never be declared lost
    int dropped = clock_present_ & ~clock_present & 0xF;
    for (int p = 0; p < otn::kPorts; ++p)
      if ((dropped >> p) & 1 && core_rst_n && core_rst_n_ && !clock_stopped_[static_cast<size_t>(p)] &&
          line_[static_cast<size_t>(p)].running)
        Report::get().fail("port %d: clock declared lost while it runs", p);
  }

  for (int d = 0; d < kDomains; ++d) {
    DomainReset& domain = domains_[static_cast<size_t>(d)];
    bool in_reset = !((levels >> d) & 1);
    if (in_reset == domain.in_reset) continue;
    domain.in_reset = in_reset;
    if (in_reset) {
      if (dut_->por_n) ++domain.count;
      if (domain.armed && !domain.asserted) {
        domain.asserted = true;
        domain.assert_edge = eth_tx_cycle_;
        if (domain.reply_seen && domain.reply_end > domain.assert_edge)
          Report::get().fail("%s reset asserted at eth_tx_clk edge %llu, before the last byte of its reply at %llu",
                             kDomainNames[d], static_cast<unsigned long long>(domain.assert_edge),
                             static_cast<unsigned long long>(domain.reply_end));
      }
    } else {
      domain.release_time = now_;
      domain.release_cycle = core_cycle_ + 1;
      if (hold_domain_ == d) hold_release_time_ = now_;
    }
  }

  core_rst_n_ = core_rst_n;
  rx_rst_n_ = rx_rst_n;
  tx_rst_n_ = tx_rst_n;
  sdram_rst_n_ = sdram_rst_n;
  eth_rx_rst_n_ = eth_rx_rst_n;
  eth_tx_rst_n_ = eth_tx_rst_n;
  clock_present_ = clock_present;
}

// Called at each core_clk edge where the bridge shows a request or an
// acknowledge, with the values of the cycle before the edge.
void Harness::bridge(int rst_n, int valid, int write, uint32_t addr, uint32_t wdata, int ack, uint32_t rdata) {
  if (!dut_->por_n) return;
  uint64_t cycle = core_cycle_;
  // the bridge keeps a request over a core reset, and core_regs must take it
  // in the first cycle after the release
  if (!rst_n) {
    if (ack) Report::get().fail("reg_ack while the core is in reset");
    if (valid) bridge_held_ = true;
    return;
  }

  if (ack) {
    if (!bridge_active_ || !valid) {
      Report::get().fail("reg_ack without a request");
      return;
    }
    if (cycle == bridge_last_ack_ + 1) Report::get().fail("reg_ack high for two cycles (address %03x)", addr);
    bridge_active_ = false;
    bridge_last_ack_ = cycle;
    std::shared_ptr<Access> access = bridge_current_;
    access->acked = true;
    access->ack = cycle;
    access->rdata = rdata;
    ++reg_done_;
    if (held_pending_) held_access_acked(addr, cycle);
    if (access->done) deferred_.push_back([access]() { access->done(access->rdata, access->present, access->ack); });
    return;
  }

  if (bridge_active_) {
    bridge_seen_ = cycle;
    if (write != bridge_current_->write || addr != bridge_current_->addr ||
        (write && wdata != bridge_current_->data))
      Report::get().fail("bridge request changed before reg_ack: %s %03x", write ? "write" : "read", addr);
    if (cycle - bridge_present_ > kAckTimeout) {
      Report::get().fail("no reg_ack within %llu cycles for address %03x", static_cast<unsigned long long>(kAckTimeout),
                         addr);
      bridge_active_ = false;
      aborted_ = true;
    }
    return;
  }

  if (cycle == bridge_last_ack_ + 1) {
    Report::get().fail("reg_valid not dropped in the cycle after reg_ack (address %03x)", addr);
    return;
  }

  // a new access, which must be the next one that a request asked for
  bridge_active_ = true;
  bridge_present_ = cycle;
  bridge_seen_ = cycle;
  const DomainReset& core = domains_[kCore];
  if (core.armed && core.asserted && core.release_cycle != 0 && !domains_[kCore].in_reset) {
    uint64_t wait = cycle - core.release_cycle;
    domains_[kCore].armed = false;
    if (bridge_held_) {
      held_pending_ = true;
      held_release_ = core.release_cycle;
      Report::get().note("register access held over the core reset presented %llu cycles after the reset ended",
                         static_cast<unsigned long long>(wait));
      if (wait > kFirstCycleLimit)
        Report::get().fail("register access held over the core reset presented %llu core cycles after the reset "
                           "ended, limit %llu", static_cast<unsigned long long>(wait),
                           static_cast<unsigned long long>(kFirstCycleLimit));
      else
        ++reg_first_cycle_;
    } else {
      Report::get().note("first register access after the core reset reached the bridge %llu cycles after the "
                         "reset ended, so none was held over it", static_cast<unsigned long long>(wait));
    }
  }
  bridge_held_ = false;
  if (core_expected_.empty()) {
    ++bridge_unexpected_;
    Report::get().fail("register access %s %03x at the bridge that no request asked for", write ? "write" : "read",
                       addr);
    bridge_current_ = std::make_shared<Access>();
    bridge_current_->write = write != 0;
    bridge_current_->addr = addr;
    bridge_current_->data = wdata;
    return;
  }
  bridge_current_ = core_expected_.front();
  core_expected_.pop_front();
  Access& access = *bridge_current_;
  if (access.write != (write != 0) || access.addr != addr || (write && access.data != wdata))
    Report::get().fail("bridge presents %s %03x data %08x, the request asked for %s %03x data %08x",
                       write ? "write" : "read", addr, wdata, access.write ? "write" : "read", access.addr,
                       access.data);
  access.seen = true;
  access.present = cycle;
  // later cycles of the access are compared with what the bridge presented
  access.write = write != 0;
  access.addr = addr;
  access.data = wdata;
}

// trace read requests handed to the sdram_clk domain
void Harness::trace_write(int count) {
  if (dut_->por_n) trace_write_words_ = count;
}

void Harness::trace_request(int rst_n, int valid, int ack, int busy) {
  if (!dut_->por_n) return;
  if (valid && !rst_n) Report::get().fail("trace read request while the sdram_clk domain is in reset");
  if (ack) {
    ++trace_requests_;
    trace_refused_ += busy != 0;
  }
  if (valid && trace_request_first_ < 0 && sdram_release_cycle_ != 0) {
    trace_request_first_ = static_cast<int64_t>(sdram_cycle_ - sdram_release_cycle_);
  }
}

// clocks

void Harness::schedule_line(int port) {
  LineClock& line = line_[static_cast<size_t>(port)];
  if (line.level) {
    line.next = line.falling(line.edge - 1);
  } else if (line.stop_requested) {
    line.running = false;
  } else {
    line.next = line.rising(line.edge);
  }
}

void Harness::line_edge(int port) {
  LineClock& line = line_[static_cast<size_t>(port)];
  bool phase = ((dut_->line_phase >> port) & 1) != 0;
  line.level = !line.level;
  uint8_t mask = static_cast<uint8_t>(1u << port);
  dut_->line_clk = static_cast<uint8_t>(line.level ? (dut_->line_clk | mask) : (dut_->line_clk & ~mask));
  dut_->eval();

  if (line.level) {
    if (raw_log_.active() && raw_log_.port() == port) {
      uint32_t value = static_cast<uint32_t>(dut_->line_nibble >> (16 * port)) & 0xFFFF;
      raw_log_.push(static_cast<uint16_t>((value & 0xF) << 12 | (value & 0xF0) << 4 | (value & 0xF00) >> 4 |
                                          (value & 0xF000) >> 12));
    }
    if (spec_.phase_source && dut_->por_n) line_phase_sample(port, phase);

    // The window changes after the edge, as an iddr output would. The phase
    // source takes four bits of each lane where line_phase was high before
    // the edge and holds them otherwise, so a stuck phase overruns the lanes.
    int takes = !spec_.phase_source ? 1 : phase ? 2 : 0;
    for (int take = 0; take < takes; ++take) {
      uint8_t bits[otn::kLanes];
      line.port->next_bits(bits);
      for (int l = 0; l < otn::kLanes; ++l) {
        uint8_t in = bits[l] & 3;
        if (!line.stallers.empty()) in = line.stallers[static_cast<size_t>(l)].next(in);
        if (now_ < line.errors_until) in = static_cast<uint8_t>(random_() & 3);
        line.window[l] = static_cast<uint8_t>(((line.window[l] << 2) | in) & 0xF);
      }
    }
    ++line.edge;
    if (takes != 0) {
      uint64_t nibbles = dut_->line_nibble;
      for (int l = 0; l < otn::kLanes; ++l) {
        int shift = 16 * port + 4 * l;
        nibbles = (nibbles & ~(0xFULL << shift)) | (static_cast<uint64_t>(line.window[l]) << shift);
      }
      dut_->line_nibble = nibbles;
      ++line_nibbles_;
    }
  }
  schedule_line(port);
}

// line_phase just before a rising edge of line_clk, which must alternate once
// the divider has left the power-on reset
void Harness::line_phase_sample(int port, bool phase) {
  LineClock& line = line_[static_cast<size_t>(port)];
  if (line.phase_samples >= kPhaseStartEdges && phase == line.phase_last) {
    if (line.phase_repeats == 0)
      Report::get().fail("port %d: line_phase %d before two rising edges of line_clk in a row (edge %llu)", port,
                         phase ? 1 : 0, static_cast<unsigned long long>(line.edge));
    ++line.phase_repeats;
  }
  line.phase_last = phase;
  ++line.phase_samples;
}

void Harness::core_edge() {
  core_.level = !core_.level;
  dut_->core_clk = core_.level;
  dut_->eval();
  if (core_.level) {
    ++core_cycle_;
    Report::get().set_time(static_cast<double>(now_) / kFemto, core_cycle_);
    after_core_rise();
    core_.next = core_.falling(core_.cycle);
    ++core_.cycle;
  } else {
    core_.next = core_.rising(core_.cycle);
    stall_core_in_reset();
  }
}

void Harness::tx_edge() {
  tx_.level = !tx_.level;
  dut_->tx_clk = tx_.level;
  dut_->eval();
  if (tx_.level) {
    ++tx_cycle_;
    after_tx_rise();
    tx_.next = tx_.falling(tx_.cycle);
    ++tx_.cycle;
  } else if (tx_.stop_requested) {
    tx_.running = false;
  } else {
    tx_.next = tx_.rising(tx_.cycle);
  }
}

void Harness::sdram_edge() {
  sdram_.level = !sdram_.level;
  dut_->sdram_clk = sdram_.level;
  dut_->eval();
  if (!sdram_.level) {
    sdram_.next = sdram_.rising(sdram_.cycle);
    return;
  }
  ++sdram_cycle_;
  sdram::SdramPins pins{dut_->sdram_cke != 0, dut_->sdram_cs_n != 0, dut_->sdram_ras_n != 0, dut_->sdram_cas_n != 0,
                        dut_->sdram_we_n != 0, dut_->sdram_ba, dut_->sdram_a, dut_->sdram_dqm, dut_->sdram_dq_out,
                        dut_->sdram_dq_oe != 0};
  dut_->sdram_dq_in = sdram_model_->clock(pins);
  row_misses_.command(pins);
  if (sdram_model_->stats().mode_sets != sdram_mode_sets_) {
    sdram_mode_sets_ = sdram_model_->stats().mode_sets;
    if (sdram_release_cycle_ != 0 && sdram_mode_cycle_ == 0) sdram_mode_cycle_ = sdram_cycle_;
  }
  if (sdram_model_->error_count() != sdram_errors_seen_) {
    const auto& errors = sdram_model_->errors();
    for (size_t i = sdram_errors_seen_; i < errors.size(); ++i)
      Report::get().fail("SDRAM model, cycle %llu, %s: %s", static_cast<unsigned long long>(errors[i].cycle),
                         errors[i].parameter.c_str(), errors[i].text.c_str());
    if (sdram_model_->error_count() > errors.size() && sdram_errors_seen_ < errors.size())
      Report::get().fail("SDRAM model: further errors are counted, not kept");
    sdram_errors_seen_ = sdram_model_->error_count();
  }
  sdram_.next = sdram_.falling(sdram_.cycle);
  ++sdram_.cycle;
}

// The host is called on every RXC edge except while it is held for a first
// cycle access. Then it runs until it puts the first byte of its next frame
// on the pins, and that byte waits while the line shows idle.
void Harness::eth_rx_edge() {
  eth_rx_.level = !eth_rx_.level;
  dut_->eth_rx_clk = eth_rx_.level;
  dut_->eval();
  if (!eth_rx_.level) {
    eth_rx_.next = eth_rx_.rising(eth_rx_.cycle);
    return;
  }
  ++eth_rx_cycle_;
  eth::RgmiiByte byte;
  if (hold_domain_ < 0) {
    byte = host_->rx_cycle();
  } else if (hold_release_time_ > 0 && now_ >= hold_release_time_) {
    if (!hold_byte_valid_) Report::get().fail("no request waiting when the %s reset ended", kDomainNames[hold_domain_]);
    byte = hold_byte_valid_ ? hold_byte_ : host_->rx_cycle();
    hold_byte_valid_ = false;
    hold_domain_ = -1;
    hold_release_time_ = 0;
  } else {
    if (!hold_byte_valid_) {
      eth::RgmiiByte next = host_->rx_cycle();
      if (next.ctl & 1) {
        hold_byte_ = next;
        hold_byte_valid_ = true;
      }
    }
    byte.data = static_cast<uint8_t>(host_->config().idle_nibble * 0x11);
    byte.ctl = 0;
  }
  dut_->eth_rxd = byte.data;
  dut_->eth_rx_ctl = byte.ctl;
  host_errors();
  eth_rx_.next = eth_rx_.falling(eth_rx_.cycle);
  ++eth_rx_.cycle;
}

void Harness::eth_tx_edge() {
  eth_tx_.level = !eth_tx_.level;
  dut_->eth_tx_clk = eth_tx_.level;
  dut_->eval();
  if (!eth_tx_.level) {
    eth_tx_.next = eth_tx_.rising(eth_tx_.cycle);
    return;
  }
  ++eth_tx_cycle_;
  if (dut_->por_n) {
    if (dut_->eth_tx_ctl & 1) tx_last_dv_edge_ = eth_tx_cycle_;
    bool released = dut_->eth_phy_rst_n != 0;
    if (released != phy_released_) {
      phy_released_ = released;
      host_->set_phy_reset_n(released);
      mdio_phy_.set_reset(!released);
      if (released) phy_release_edge_ = eth_tx_cycle_;
      else {
        phy_assert_edge_ = eth_tx_cycle_;
        ++phy_pulses_;
      }
      Report::get().note("PHY reset %s", released ? "released" : "asserted");
    }
    host_->tx_cycle(dut_->eth_txd, dut_->eth_tx_ctl);
    dut_->eth_mdio_in = mdio_phy_.cycle(eth_tx_cycle_, dut_->eth_mdc != 0, dut_->eth_mdio_out != 0,
                                        dut_->eth_mdio_oe != 0);
    for (; mdio_errors_seen_ < mdio_phy_.errors().size(); ++mdio_errors_seen_)
      Report::get().fail("MDIO PHY: %s", mdio_phy_.errors()[mdio_errors_seen_].c_str());
    host_errors();
  }
  eth_tx_.next = eth_tx_.falling(eth_tx_.cycle);
  ++eth_tx_.cycle;
}

void Harness::host_errors() {
  const std::vector<std::string>& errors = host_->errors();
  for (; host_errors_seen_ < errors.size(); ++host_errors_seen_)
    Report::get().fail("management host: %s", errors[host_errors_seen_].c_str());
}

void Harness::after_tx_rise() {
  if (tx_released_) {
    tx_released_ = false;
    lanes_.reset_decoders();
  }
  uint8_t nibbles[17];
  for (int l = 0; l < 17; ++l) nibbles[l] = static_cast<uint8_t>((dut_->tx_nibble[(4 * l) / 32] >> ((4 * l) % 32)) & 0xF);
  for (int p = 0; p < otn::kPorts; ++p) {
    StreamCheck* stream = port_streams_[static_cast<size_t>(p)].get();
    lanes_.set_port(p, spec_.config.mode_10g[static_cast<size_t>(p)], !stream->interrupted());
  }
  lanes_.cycle(nibbles, tx_cycle_, tx_rst_n_ != 0);
}

void Harness::after_core_rise() {
  // the transmit edge clock stops and restarts with the core's sequence
  if (dut_->tx_eclk_stop && tx_.running) {
    tx_.stop_requested = true;
  } else if (!dut_->tx_eclk_stop && tx_.stop_requested) {
    tx_.stop_requested = false;
    if (!tx_.running) {
      tx_.running = true;
      tx_.shift += now_ + 1000000 - tx_.rising(tx_.cycle);
      tx_.next = tx_.rising(tx_.cycle);
    }
  }

  // the configuration is written again after every core reset
  if (core_released_) {
    core_released_ = false;
    program();
  }
  if (in_tx_reset_ && tx_drop_grace_ != 0 && core_cycle_ > tx_drop_grace_) in_tx_reset_ = false;

  if (bridge_active_ && core_rst_n_ && bridge_seen_ + 1 < core_cycle_) {
    Report::get().fail("reg_valid dropped before reg_ack (address %03x)", bridge_current_->addr);
    bridge_active_ = false;
  }
  while (!deferred_.empty()) {
    std::function<void()> action = std::move(deferred_.front());
    deferred_.pop_front();
    action();
  }

  events_cycle();
  slips_.check_triggers(core_cycle_);
  reg_pump();
  poll_steps();
}

// register port

void Harness::reg(bool write, uint32_t addr, uint32_t data, std::function<void(uint32_t, uint64_t, uint64_t)> done) {
  RegOp op;
  op.write = write;
  op.addr = addr;
  op.data = data;
  op.done = std::move(done);
  reg_ops_.push_back(std::move(op));
}

bool Harness::mgmt_ready() const {
  return dut_->por_n && phy_released_ && !domains_[kEthRx].in_reset && !domains_[kEthTx].in_reset;
}

eth::Request Harness::read_request(const std::vector<uint32_t>& addresses) const {
  return {eth::kOpRead, static_cast<uint16_t>(addresses.size()), addresses};
}

eth::Request Harness::write_request(const std::vector<std::pair<uint32_t, uint32_t>>& writes) const {
  eth::Request request{eth::kOpWrite, static_cast<uint16_t>(writes.size()), {}};
  for (const auto& write : writes) {
    request.items.push_back(write.first);
    request.items.push_back(write.second);
  }
  return request;
}

bool Harness::reply_ok(const eth::Reply& reply, const char* what, uint8_t status) {
  if (!reply.ok) {
    Report::get().fail("%s: no valid reply (%s)", what, reply.error.c_str());
    return false;
  }
  if (reply.status != status) {
    Report::get().fail("%s: reply status %u, expected %u", what, reply.status, status);
    return false;
  }
  return true;
}

// Queued accesses go out as one request per run of reads or of writes, up
// to 64 registers. Each core-side access is matched at the bridge, and its
// completion runs when the core acknowledges it.
void Harness::reg_pump() {
  if (batch_active_ || reg_ops_.empty() || !host_->idle() || mgmt_pending_ != 0 || !mgmt_ready()) return;
  bool write = reg_ops_.front().write;
  batch_.clear();
  while (!reg_ops_.empty() && reg_ops_.front().write == write && batch_.size() < kBatchLimit) {
    batch_.push_back(std::move(reg_ops_.front()));
    reg_ops_.pop_front();
  }
  std::vector<uint32_t> reads;
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (RegOp& op : batch_) {
    if (op.addr < kCoreLimit) {
      op.access = std::make_shared<Access>();
      op.access->write = op.write;
      op.access->addr = op.addr;
      op.access->data = op.data;
      op.access->done = op.done;
      expect_access(op.access);
    }
    if (write) writes.push_back({op.addr, op.data});
    else reads.push_back(op.addr);
  }
  batch_active_ = true;
  batch_sent_ = core_cycle_;
  ++requests_;
  auto done = [this](const eth::Reply& reply) { batch_done(reply); };
  if (write) host_->reg_write_multi(writes, done);
  else host_->reg_read_multi(reads, done);
}

void Harness::batch_done(const eth::Reply& reply) {
  batch_active_ = false;
  std::vector<RegOp> batch = std::move(batch_);
  batch_.clear();
  bool good = reply_ok(reply, batch.front().write ? "register write request" : "register read request");
  if (good && reply.attempts != 1)
    Report::get().fail("register request answered after %u copies", reply.attempts);
  if (good && !batch.front().write && reply.items.size() != batch.size()) {
    Report::get().fail("register read reply carries %zu items for %zu addresses", reply.items.size(), batch.size());
    good = false;
  }
  if (!good) aborted_ = true;

  for (size_t i = 0; i < batch.size(); ++i) {
    RegOp& op = batch[i];
    uint32_t data = good && !op.write ? reply.items[i] : 0;
    if (op.access) {
      if (!op.access->acked) {
        if (good) Report::get().fail("reply to %s %03x arrived before the core acknowledged it",
                                     op.write ? "write" : "read", op.addr);
        auto it = std::find(core_expected_.begin(), core_expected_.end(), op.access);
        if (it != core_expected_.end()) core_expected_.erase(it);
        continue;
      }
      if (!op.write && good && data != op.access->rdata)
        Report::get().fail("register %03x: the reply carries %08x, the core read %08x", op.addr, data,
                           op.access->rdata);
      continue;
    }
    if (op.done) op.done(data, batch_sent_, core_cycle_);
  }
}

void Harness::reg_expect(uint32_t addr, uint32_t value, const char* what) {
  std::string name = what;
  reg(false, addr, 0, [addr, value, name](uint32_t data, uint64_t, uint64_t) {
    if (data != value) Report::get().fail("register %03x (%s) reads %08x, expected %08x", addr, name.c_str(), data, value);
  });
}

void Harness::program() {
  const otn::Config& config = spec_.config;
  uint32_t mode = 0;
  uint32_t bmp = 0;
  for (int p = 0; p < otn::kPorts; ++p) mode |= config.mode_10g[static_cast<size_t>(p)] ? 1u << p : 0;
  for (int c = 0; c < otn::kChannels; ++c) bmp |= config.bmp[static_cast<size_t>(c)] ? 1u << c : 0;
  uint32_t f2g5 = otn::f_nominal_2g5(config.geometry);
  uint32_t f10g = otn::f_nominal_10g(config.geometry);

  reg(true, kRegPortMode, mode);
  reg(true, kRegChanBmp, bmp);
  reg(true, kRegFNominal2g5, f2g5);
  reg(true, kRegFNominal10g, f10g);
  reg(true, kRegKp, spec_.kp);
  reg(true, kRegKi, spec_.ki);
  reg_expect(kRegId, kDesignId, "ID");
  reg_expect(kRegPortMode, mode, "PORT_MODE");
  reg_expect(kRegChanBmp, bmp, "CHAN_BMP");
  reg_expect(kRegFNominal2g5, f2g5, "F_NOMINAL_2G5");
  reg_expect(kRegFNominal10g, f10g, "F_NOMINAL_10G");
  reg_expect(kRegKp, spec_.kp, "DPLL_KP");
  reg_expect(kRegKi, spec_.ki, "DPLL_KI");
}

// The reset write goes out with the request behind it. The device sends the
// write's reply, pulses the reset and takes the next request only after the
// pulse, so for the core the bridge holds that request until the reset ends.
// Resets of the SDRAM and Ethernet domains would lose a frame on the wire, so
// there the host waits for the reply and then holds its next frame until the
// reset ends, and starts it in the first eth_rx_clk cycle after.
void Harness::reset_domain(const std::vector<int>& domains, uint32_t bits, const std::string& held_read) {
  bool held = false;
  for (int d : domains) {
    DomainReset& domain = domains_[static_cast<size_t>(d)];
    domain.armed = true;
    domain.asserted = false;
    domain.reply_seen = false;
    domain.release_cycle = 0;
    held = held || d == kSdram || d == kEthRx || d == kEthTx;
  }
  int first = domains.front();
  uint32_t pattern = static_cast<uint32_t>(random_());
  std::vector<uint32_t> reads = {kRegScratch};
  for (int d : domains)
    if (d >= kRx0 && d <= kRx3) reads.push_back(kRegPortStatus + 4 * static_cast<uint32_t>(d - kRx0));

  auto scratch_write = std::make_shared<Access>();
  scratch_write->write = true;
  scratch_write->addr = kRegScratch;
  scratch_write->data = pattern;
  std::vector<std::shared_ptr<Access>> read_accesses;
  for (uint32_t address : reads) {
    auto access = std::make_shared<Access>();
    access->addr = address;
    read_accesses.push_back(access);
  }
  auto expect_all = [this, scratch_write, read_accesses]() {
    expect_access(scratch_write);
    for (const auto& access : read_accesses) expect_access(access);
  };
  auto check_reads = [this, domains, pattern, reads, scratch_write, read_accesses](const eth::Reply& reply) {
    if (!reply_ok(reply, "read behind the reset write")) return;
    std::vector<std::shared_ptr<Access>> accesses = read_accesses;
    accesses.push_back(scratch_write);
    accesses_done(accesses, "requests behind the reset write");
    if (reply.attempts != 1) Report::get().fail("read behind the reset write needed %u copies", reply.attempts);
    if (reply.items.size() != reads.size()) {
      Report::get().fail("read behind the reset write returned %zu items", reply.items.size());
      return;
    }
    if (reply.items[0] != pattern)
      Report::get().fail("SCRATCH written right after the %s reset reads %08x, expected %08x",
                         kDomainNames[domains.front()], reply.items[0], pattern);
    for (size_t i = 1; i < reads.size(); ++i) status_after_rx_reset(static_cast<int>((reads[i] - kRegPortStatus) / 4), reply, i);
  };

  mgmt_pending_ += 1;
  step_pending_ += 1;
  if (!held && !held_read.empty()) {
    // The read of the history or trace registers is the request held over
    // the core reset. Further requests behind it would find its long reply
    // still in the transmit queue and lose their own replies.
    bool history = held_read == "history";
    eth::Request read = read_request(history ? history_->reset_reads() : kTraceHeldReads);
    std::vector<std::shared_ptr<Access>> accesses = expect_request(read);
    uint16_t sequence = host_->sequence();
    host_->burst({write_request({{kRegDomainReset, bits}}), read},
                 [this, domains, sequence, accesses, history](const eth::Reply& reply) {
                   const char* what = history ? "history read behind the reset write" : "trace read behind the reset write";
                   if (reply.sequence == sequence) {
                     for (int d : domains) reset_reply(d, reply, "reset write");
                   } else if (reply_ok(reply, what)) {
                     accesses_done(accesses, what);
                     if (reply.attempts != 1) Report::get().fail("%s needed %u copies", what, reply.attempts);
                     if (history) history_->reset_reads_done(reply.items);
                     else trace_read_after_core_reset(reply);
                     interrupt_end({0, 1, 2, 3}, false);
                   }
                   --mgmt_pending_;
                   --step_pending_;
                 });
    step_pending_ += 1;
    mgmt_pending_ += 1;
    return;
  }
  if (!held) {
    expect_all();
    uint16_t sequence = host_->sequence();
    step_pending_ += 2;
    mgmt_pending_ += 2;
    host_->burst({write_request({{kRegDomainReset, bits}}), write_request({{kRegScratch, pattern}}),
                  read_request(reads)},
                 [this, first, domains, sequence, check_reads](const eth::Reply& reply) {
                   uint16_t index = static_cast<uint16_t>(reply.sequence - sequence);
                   if (index == 0) {
                     for (int d : domains) reset_reply(d, reply, "reset write");
                   } else if (index == 1) {
                     if (reply_ok(reply, "write behind the reset write") && reply.attempts != 1)
                       Report::get().fail("write behind the reset write needed %u copies", reply.attempts);
                   } else {
                     check_reads(reply);
                     if (first == kCore) interrupt_end({0, 1, 2, 3}, false);
                     else if (first == kTx) interrupt_end({0, 1, 2, 3}, true);
                     else {
                       std::vector<int> ports;
                       for (int d : domains) ports.push_back(d - kRx0);
                       interrupt_end(ports, false);
                     }
                   }
                   --mgmt_pending_;
                   --step_pending_;
                 });
    return;
  }

  host_->reg_write(kRegDomainReset, bits, [this, first, expect_all, check_reads, pattern](const eth::Reply& reply) {
    reset_reply(first, reply, "reset write");
    hold_host_until(first);
    if (first == kSdram && kept_capture_) {
      // the held frame is a trace read of the kept capture
      step_pending_ += 1;
      mgmt_pending_ += 1;
      host_->trace_read(0, kFirstReadWords, [this](const eth::Reply& trace) {
        first_read_done(trace);
        --mgmt_pending_;
        --step_pending_;
      });
    }
    expect_all();
    step_pending_ += 2;
    mgmt_pending_ += 2;
    host_->reg_write(kRegScratch, pattern, [this, first](const eth::Reply& write) {
      if (reply_ok(write, "write behind the reset write")) {
        if (write.attempts != 1) Report::get().fail("write behind the reset write needed %u copies", write.attempts);
        else if (first != kSdram) ++reg_first_cycle_;
      }
      --mgmt_pending_;
      --step_pending_;
    });
    host_->reg_read(kRegScratch, [this, first, check_reads](const eth::Reply& read) {
      check_reads(read);
      if (first == kSdram && kept_capture_) trace_check_kept();
      --mgmt_pending_;
      --step_pending_;
    });
    if (first != kSdram) {
      // a trace command right behind, answered from the core and the SDRAM side
      step_pending_ += 1;
      mgmt_pending_ += 1;
      for (uint32_t k = 0; k < 4; ++k) {
        auto access = std::make_shared<Access>();
        access->addr = kRegTraceStatus + 4 * k;
        expect_access(access);
      }
      host_->trace_status([this](const eth::Reply& status) {
        if (reply_ok(status, "trace status behind the reset write") && status.items.size() != 4)
          Report::get().fail("trace status reply with %zu items", status.items.size());
        --mgmt_pending_;
        --step_pending_;
      });
    }
    --mgmt_pending_;
    --step_pending_;
  });
}

void Harness::reset_reply(int d, const eth::Reply& reply, const char* what) {
  DomainReset& domain = domains_[static_cast<size_t>(d)];
  if (!reply_ok(reply, what)) return;
  if (reply.attempts != 1)
    Report::get().fail("reply to the %s reset write needed %u copies", kDomainNames[d], reply.attempts);
  domain.reply_seen = true;
  domain.reply_end = tx_last_dv_edge_;
  if (domain.asserted && domain.assert_edge < domain.reply_end)
    Report::get().fail("%s reset asserted at eth_tx_clk edge %llu, before the last byte of its reply at %llu",
                       kDomainNames[d], static_cast<unsigned long long>(domain.assert_edge),
                       static_cast<unsigned long long>(domain.reply_end));
}

void Harness::hold_host_until(int d) {
  hold_domain_ = d;
  hold_byte_valid_ = false;
  hold_release_time_ = 0;
  const DomainReset& domain = domains_[static_cast<size_t>(d)];
  if (domain.asserted && !domain.in_reset) {
    Report::get().fail("%s reset had already ended when its reply was seen", kDomainNames[d]);
    hold_release_time_ = now_;
  }
}

// the read right behind the reset must still see the port's lanes unlocked
void Harness::status_after_rx_reset(int port, const eth::Reply& reply, size_t item) {
  uint32_t data = reply.items[item];
  if (!(data & 0x1) || (data & 0x1FC))
    Report::get().fail("port %d: PORT_STATUS %08x just after its line-receive reset, expected the clock present "
                       "and no lane lock, alignment or frame", port, data);
}
void Harness::clear_counters() {
  ++clears_;
  clear_pending_ = 0;
  for (int c = 0; c < otn::kChannels; ++c)
    for (int k = 0; k < kCounters; ++k) {
      ++clear_pending_;
      reg(true, kRegJcCounters + 32 * c + 4 * k, 0, [this, c, k](uint32_t, uint64_t present, uint64_t ack) {
        counter_clear_[static_cast<size_t>(c)][static_cast<size_t>(k)] = {present, ack};
        --clear_pending_;
      });
    }
  for (int p = 0; p < otn::kPorts; ++p) {
    clear_pending_ += 2;
    reg(true, kRegFasErrors + 4 * p, 0, [this, p](uint32_t, uint64_t present, uint64_t ack) {
      fas_clear_[static_cast<size_t>(p)] = {present, ack};
      --clear_pending_;
    });
    reg(true, kRegAlignLosses + 4 * p, 0, [this, p](uint32_t, uint64_t present, uint64_t ack) {
      align_clear_[static_cast<size_t>(p)] = {present, ack};
      --clear_pending_;
    });
  }
  for (uint32_t addr : {kRegPortAlarm, kRegFifoAlarm, kRegChanAlarm}) {
    ++clear_pending_;
    reg(true, addr, 0xFFFFFFFFu, [this](uint32_t, uint64_t, uint64_t) { --clear_pending_; });
  }
  port_disturbed_.fill(false);
  chan_disturbed_.fill(false);
  clock_stopped_ = {};
  for (int p = 0; p < otn::kPorts; ++p) clock_stopped_[static_cast<size_t>(p)] = !line_[static_cast<size_t>(p)].running;
  tx_reset_seen_ = false;
  bridge_drops_ = 0;
}

// justification events at the core ports

void Harness::events_cycle() {
  if (!core_rst_n_ || !dut_->por_n) return;
  for (int level = 0; level < 2; ++level) {
    const VlWide<8>& wide = level == 0 ? dut_->odtu_event : dut_->opu_event;
    for (int c = 0; c < otn::kChannels; ++c) {
      uint32_t bits = (wide[(16 * c) / 32] >> ((16 * c) % 32)) & 0xFFFF;
      if (!(bits & 0x8000)) continue;
      RtlEvent event;
      event.code = static_cast<uint8_t>((bits >> 13) & 3);
      event.action = static_cast<uint8_t>((bits >> 11) & 3);
      event.disagree = static_cast<uint8_t>((bits >> 9) & 3);
      event.invalid = ((bits >> 8) & 1) != 0;
      event.mfas = static_cast<uint8_t>(bits & 0xFF);
      event.cycle = core_cycle_;
      last_mfas_[static_cast<size_t>(level)][static_cast<size_t>(c)] = event.mfas;
      event_log_.push_back({c, level == 0, event});
      if (trace_expect_.active()) {
        ExpectedRecord record;
        record.cycle = core_cycle_;
        record.kind = 1;
        record.channel = c;
        record.body = static_cast<uint32_t>(level) << 31 | static_cast<uint32_t>(event.code) << 24 |
                      static_cast<uint32_t>(event.action) << 20 | static_cast<uint32_t>(event.disagree) << 16 |
                      static_cast<uint32_t>(event.invalid) << 12 | event.mfas;
        trace_expect_.add(record);
      }
      (level == 0 ? odtu_checks_ : opu_checks_)[static_cast<size_t>(c)]->push(event);
    }
  }
}

// interruptions

void Harness::interrupt(const std::vector<int>& ports, bool streams_only, const std::string& cause) {
  for (int p : ports) {
    size_t port = static_cast<size_t>(p);
    port_disturbed_[port] = true;
    for (int t = 0; t < 4; ++t) guard_down_[4 * port + static_cast<size_t>(t)] = false;
    port_streams_[port]->interrupt_begin(cause);
    for (int t = 0; t < 4; ++t) {
      size_t c = static_cast<size_t>(4 * p + t);
      channel_streams_[c]->interrupt_begin(cause);
      if (!streams_only) {
        odtu_checks_[c]->interrupt_begin(cause);
        opu_checks_[c]->interrupt_begin(cause);
      }
    }
  }
}

void Harness::interrupt_end(const std::vector<int>& ports, bool streams_only) {
  for (int p : ports) {
    size_t port = static_cast<size_t>(p);
    port_streams_[port]->interrupt_end();
    for (int t = 0; t < 4; ++t) {
      size_t c = static_cast<size_t>(4 * p + t);
      channel_streams_[c]->interrupt_end();
      if (!streams_only) {
        odtu_checks_[c]->interrupt_end();
        opu_checks_[c]->interrupt_end();
      }
    }
  }
}

// Only the client streams and the OPU1 decisions restart. The OPU2 decisions
// of a 10G client run on without a gap, so each is still compared.
void Harness::interrupt_channels(const std::vector<int>& channels, const std::string& cause) {
  for (int c : channels) {
    size_t channel = static_cast<size_t>(c);
    size_t port = channel / 4;
    if (spec_.config.mode_10g[port]) {
      if (channel % 4 != 0) continue;
      port_streams_[port]->interrupt_begin(cause);
      port_streams_[port]->interrupt_end();
    } else {
      channel_streams_[channel]->interrupt_begin(cause);
      channel_streams_[channel]->interrupt_end();
      opu_checks_[channel]->interrupt_begin(cause);
      opu_checks_[channel]->interrupt_end();
    }
  }
}

// every other channel now in run must stay out of down
void Harness::guard_others(const std::vector<int>& affected, const std::string& reason) {
  guard_reason_ = reason;
  for (int c = 0; c < otn::kChannels; ++c) {
    size_t channel = static_cast<size_t>(c);
    guard_down_[channel] = line_[channel / 4].running && dpll_[channel].state == 2 &&
                           std::find(affected.begin(), affected.end(), c) == affected.end();
  }
}

// the lead's last decision is at most 127 frames past the one asked for
bool Harness::decided(const MapLead& lead, int frames_before) const {
  int last = last_mfas_[lead.odtu ? 0 : 1][static_cast<size_t>(lead.channel)];
  if (last < 0) return false;
  uint8_t target = static_cast<uint8_t>(lead.first_mfas - frames_before);
  return static_cast<uint8_t>(last - target) < 128;
}

bool Harness::acquired(std::string* missing) {
  bool all = true;
  auto add = [&](const std::string& what) {
    all = false;
    if (missing && missing->size() < 400) *missing += (missing->empty() ? "" : ", ") + what;
  };
  for (int p = 0; p < otn::kPorts; ++p) {
    size_t port = static_cast<size_t>(p);
    if (!line_[port].running) continue;
    if (spec_.config.mode_10g[port]) {
      if (!port_streams_[port]->acquired()) add(port_streams_[port]->name());
      if (!odtu_checks_[4 * port]->acquired()) add(odtu_checks_[4 * port]->name());
    } else {
      for (int t = 0; t < 4; ++t) {
        size_t c = 4 * port + static_cast<size_t>(t);
        if (!channel_streams_[c]->acquired()) add(channel_streams_[c]->name());
        if (!odtu_checks_[c]->acquired()) add(odtu_checks_[c]->name());
        if (!opu_checks_[c]->acquired()) add(opu_checks_[c]->name());
      }
    }
    for (int t = 0; t < 4; ++t)
      if (dpll_[4 * port + static_cast<size_t>(t)].state != 2) add("channel " + std::to_string(4 * p + t) + " in run");
  }
  return all;
}

// steps

void Harness::poll_steps() {
  if (finished_) return;
  if (aborted_ || Report::get().stop_requested()) {
    finished_ = true;
    return;
  }
  while (step_index_ < spec_.steps.size()) {
    const Step& step = spec_.steps[step_index_];
    if (!step_started_) {
      // a step starts only with the management port idle, so its requests go out at once
      if (!reg_idle()) return;
      step_started_ = true;
      step_start_ = now_;
      begin_step(step);
    }
    if (aborted_) {
      finished_ = true;
      return;
    }
    if (!step_done(step)) return;
    ++step_index_;
    step_started_ = false;
  }
  if (!final_started_) {
    if (!reg_idle()) return;
    start_final();
  }
  if (final_pending_ == 0 && slips_.idle() && reg_idle()) {
    finish_checks();
    finished_ = true;
  }
}

void Harness::begin_step(const Step& step) {
  const auto& a = step.args;
  Report::get().note("step %d: %s %s", step.line, step.verb.c_str(), a.empty() ? "" : a[0].c_str());
  if (lane_step(step.verb)) return begin_lane_step(step);
  if (slip_verb(step.verb)) return slip_step(step);
  if (HistoryCheck::handles(step.verb)) return history_->begin(step);

  if (step.verb == "wait") {
    step_deadline_ = now_ + to_fs(parse_time(a[1]));
    wait_phase_ = 0;
  } else if (step.verb == "run") {
    double time = 0;
    if (a[0] == "random") {
      double low = parse_time(a[1]);
      double high = parse_time(a[2]);
      time = low + (high - low) * static_cast<double>(random_() % 1000001) / 1e6;
      Report::get().note("running for %.3f us", time * 1e6);
    } else {
      time = parse_time(a[0]);
    }
    step_deadline_ = now_ + to_fs(time);
  } else if (step.verb == "stop_clock") {
    for (int p : parse_list(a[0], otn::kPorts)) {
      size_t port = static_cast<size_t>(p);
      line_[port].stop_requested = true;
      clock_stopped_[port] = true;
      drop_references(p);
      expect_down_[port] = true;
      stop_tx_cycle_[port] = tx_cycle_;
      // a channel that is still down from an earlier disturbance counts as down
      for (int t = 0; t < 4; ++t) {
        lanes_.watch_fill(4 * p + t);
        dpll_[4 * port + static_cast<size_t>(t)].went_down = dpll_[4 * port + static_cast<size_t>(t)].state == 0;
      }
      interrupt({p}, false, "the clock stop of port " + std::to_string(p));
    }
  } else if (step.verb == "lane_error") {
    int64_t end = now_ + to_fs(parse_time(a[1]));
    std::vector<int> ports = parse_list(a[0], otn::kPorts);
    for (int p : ports) {
      size_t port = static_cast<size_t>(p);
      line_[port].errors_until = end;
      drop_references(p);
      expect_down_[port] = true;
      stop_tx_cycle_[port] = tx_cycle_;
      for (int t = 0; t < 4; ++t) {
        lanes_.watch_fill(4 * p + t);
        dpll_[4 * port + static_cast<size_t>(t)].went_down = false;
      }
    }
    interrupt(ports, false, "the lane errors");
    at(end, [this, ports]() { interrupt_end(ports, false); });
  } else if (step.verb == "start_clock") {
    for (int p : parse_list(a[0], otn::kPorts)) {
      LineClock& line = line_[static_cast<size_t>(p)];
      line.stop_requested = false;
      if (!line.running) {
        line.running = true;
        line.shift += now_ + async_delay() - line.rising(line.edge);
        line.next = line.rising(line.edge);
      }
      interrupt_end({p}, false);
    }
  } else if (step.verb == "expect_fill") {
    double within = parse_time(a[1]);
    for (int p : parse_list(a[0], otn::kPorts))
      for (int t = 0; t < 4; ++t) {
        int lane = 4 * p + t;
        uint64_t first = lanes_.first_fill_after(lane);
        if (first == UINT64_MAX || first == 0) {
          Report::get().fail("client lane %d sent no fill block after the disturbance of port %d", lane, p);
          continue;
        }
        double after = static_cast<double>(first - stop_tx_cycle_[static_cast<size_t>(p)]) / otn::kLaneCycleHz;
        Report::get().note("client lane %d in fill %.1f us after the disturbance", lane, after * 1e6);
        if (after > within)
          Report::get().fail("client lane %d in fill %.1f us after the disturbance, limit %.1f us", lane, after * 1e6,
                             within * 1e6);
      }
  } else if (step.verb == "expect_holdover") {
    for (int p : parse_list(a[0], otn::kPorts)) {
      step_pending_ += 1;
      reg(false, kRegPortStatus + 4 * static_cast<uint32_t>(p), 0, [this, p](uint32_t data, uint64_t, uint64_t) {
        if ((data & 1) && clock_stopped_[static_cast<size_t>(p)])
          Report::get().fail("port %d: PORT_STATUS %08x shows the clock present while it is stopped", p, data);
        --step_pending_;
      });
      bool mode_10g = spec_.config.mode_10g[static_cast<size_t>(p)];
      for (int t = 0; t < (mode_10g ? 1 : 4); ++t) {
        int c = 4 * p + t;
        step_pending_ += 1;
        reg(false, kRegChanStatus + 4 * static_cast<uint32_t>(c), 0, [this, c](uint32_t data, uint64_t, uint64_t) {
          if ((data & 3) != 0 || !(data & 0x10))
            Report::get().fail("channel %d: CHAN_STATUS %08x, expected down with the DPLL in holdover", c, data);
          --step_pending_;
        });
      }
    }
  } else if (step.verb == "reset") {
    // the disturbance is booked at once, since the reset follows the reply
    std::vector<int> domains;
    step_pending_ = 0;
    reset_started_.fill(0);
    if (a[0] == "core") {
      domains = {kCore};
      for (int p = 0; p < otn::kPorts; ++p) drop_references(p);
      interrupt({0, 1, 2, 3}, false, "the core reset");
      for (int p = 0; p < otn::kPorts; ++p) lanes_.set_port(p, spec_.config.mode_10g[static_cast<size_t>(p)], false);
      for (int l = 0; l < otn::kChannels; ++l) lanes_.relax_markers(l);
      event_log_.clear();
      needs_clear_ = true;
    } else if (a[0] == "tx") {
      domains = {kTx};
      in_tx_reset_ = true;
      tx_drop_grace_ = 0;
      tx_reset_seen_ = true;
      interrupt({0, 1, 2, 3}, true, "the transmit reset");
    } else if (a[0] == "rx") {
      std::vector<int> ports = parse_list(a[1], otn::kPorts);
      for (int p : ports) {
        domains.push_back(kRx0 + p);
        drop_references(p);
        expect_down_[static_cast<size_t>(p)] = true;
        stop_tx_cycle_[static_cast<size_t>(p)] = tx_cycle_;
        for (int t = 0; t < 4; ++t) {
          lanes_.watch_fill(4 * p + t);
          dpll_[static_cast<size_t>(4 * p + t)].went_down = dpll_[static_cast<size_t>(4 * p + t)].state == 0;
        }
      }
      interrupt(ports, false, "the line-receive reset");
    } else if (a[0] == "sdram") {
      domains = {kSdram};
      trace_request_first_ = -1;
      first_read_place_ = -1;
      kept_running_ = trace_started_ && !trace_stopped_;
      kept_capture_ = trace_started_ && capture_words() >= kFirstReadWords;
      if (!kept_capture_)
        Report::get().fail("reset sdram (line %d): no capture has written the %u words that the trace read after the "
                           "reset covers", step.line, kFirstReadWords);
    } else if (a[0] == "eth_rx") {
      domains = {kEthRx};
    } else {
      domains = {kEthTx};
    }
    uint32_t bits = 0;
    for (int d : domains) {
      bits |= 1u << d;
      reset_started_[static_cast<size_t>(d)] = 1 + domains_[static_cast<size_t>(d)].count;
    }
    if (a[0] == "core" && a.size() == 2 && a[1] == "trace" && trace_started_)
      Report::get().fail("reset core trace (line %d): a capture ran before it, so the held trace read has no fixed "
                         "expected value", step.line);
    reset_domain(domains, bits, a[0] == "core" && a.size() == 2 ? a[1] : "");
  } else if (step.verb == "access_after_reset") {
    // the host's next frame waits for the end of a line-receive reset that the clock monitor holds
    int port = parse_list(a[1], otn::kPorts).front();
    int d = kRx0 + port;
    step_pending_ = 0;
    if (!domains_[static_cast<size_t>(d)].in_reset) {
      Report::get().fail("access_after_reset (line %d): port %d is not in its line-receive reset", step.line, port);
    } else {
      hold_host_until(d);
      uint32_t pattern = static_cast<uint32_t>(random_());
      mgmt_write({{kRegScratch, pattern}}, "write in the first cycle after a line-receive reset",
                 [this](const eth::Reply& reply) {
                   if (reply.attempts == 1) ++reg_first_cycle_;
                   else Report::get().fail("write after the line-receive reset needed %u copies", reply.attempts);
                 });
      mgmt_read({kRegScratch, kRegPortStatus + 4 * static_cast<uint32_t>(port)}, "read after a line-receive reset",
                [this, port, pattern](const eth::Reply& reply) {
                  if (reply.items[0] != pattern)
                    Report::get().fail("SCRATCH reads %08x after the line-receive reset, expected %08x",
                                       reply.items[0], pattern);
                  status_after_rx_reset(port, reply, 1);
                });
    }
  } else if (step.verb == "core_clock_hold") {
    core_hold_ = to_fs(parse_time(a[0]));
  } else if (step.verb == "mgmt") {
    step_pending_ = 0;
    if (a[0] == "mdio") mdio_check();
    else if (a[0] == "phy_reset") phy_reset_check();
    else if (a[0] == "parity") parity_check();
    else if (a[0] == "trace_registers") trace_registers_check();
    else if (a[0] == "trace_shadow") trace_shadow_check();
    else mgmt_check(a[0]);
  } else if (step.verb == "parity_error") {
    step_pending_ = 0;
    for (int c : parse_list(a[0], otn::kChannels)) parity_inject(c, std::stoi(a[1]));
  } else if (step.verb == "trace_arm") {
    step_pending_ = 0;
    trace_arm(a);
  } else if (step.verb == "trace_expect") {
    step_pending_ = 0;
    trace_expect(a);
  } else if (step.verb == "trace_start") {
    step_pending_ = 0;
    trace_start(a);
  } else if (step.verb == "trace_cmd") {
    step_pending_ = 0;
    trace_command(a[0] == "trigger" ? kTraceTrigger : kTraceStop, a[0] == "trigger" ? "trace trigger" : "trace stop");
  } else if (step.verb == "trace_wait") {
    step_pending_ = 0;
    step_deadline_ = now_ + to_fs(parse_time(a[0]));
    trace_stopped_ = false;
    trace_poll_ = now_;
  } else if (step.verb == "trace_write_wait") {
    step_pending_ = 0;
    step_deadline_ = now_ + to_fs(parse_time(a[0]));
    trace_write_words_ = 0;
  } else if (step.verb == "trace_check") {
    step_pending_ = 0;
    if (a[0] == "events") trace_check_events();
    else if (a[0] == "gaps") trace_check_gaps();
    else if (a[0] == "gap") trace_check_gap();
    else if (a[0] == "core_reset") trace_check_core_reset();
    else trace_check_raw();
  } else if (step.verb == "trace_busy") {
    step_pending_ = 0;
    trace_busy();
  } else if (step.verb == "trace_status") {
    step_pending_ = 0;
    trace_status_step(a, step.line);
  } else if (step.verb == "trace_start_stop") {
    step_pending_ = 0;
    trace_start_stop();
  } else if (step.verb == "row_miss") {
    step_pending_ = 0;
    if (a[0] == "reads") row_miss_reads(std::stoi(a[1]));
    else row_miss_writes(std::stoi(a[1]));
  } else if (step.verb == "reset_queued") {
    step_pending_ = 0;
    if (a[0] == "sdram") reset_queued_sdram();
    else reset_queued_eth_rx();
  } else if (step.verb == "check_overhead") {
    for (int p : parse_list(a[0], otn::kPorts)) {
      if (!line_[static_cast<size_t>(p)].running || fas_errors_planned(p)) {
        Report::get().fail("check_overhead (line %d): port %d has no clean frames to read", step.line, p);
        continue;
      }
      check_overhead(p);
    }
  } else if (step.verb == "set_mode") {
    bool mode_10g = a[1] == "10g";
    std::vector<int> affected;
    for (int p : parse_list(a[0], otn::kPorts))
      if (spec_.config.mode_10g[static_cast<size_t>(p)] != mode_10g)
        for (int t = 0; t < 4; ++t) affected.push_back(4 * p + t);
    guard_others(affected);
    for (int p : parse_list(a[0], otn::kPorts)) {
      size_t port = static_cast<size_t>(p);
      if (spec_.config.mode_10g[port] == mode_10g) continue;
      interrupt({p}, false, "the mode change of port " + std::to_string(p));
      spec_.config.mode_10g[port] = mode_10g;
      spec_.config.seed += 1000;
      LineClock& line = line_[port];
      int64_t next_rise = line.rising(line.edge);
      line.port.reset(new otn::LinePort(spec_.config, p));
      line.edge = 0;
      line.shift = 0;
      line.shift = next_rise - line.rising(0);
      if (!line.level) line.next = line.rising(0);
      attach_port(p);
      uint64_t discard_end = tx_cycle_ + kModeFlushCycles;
      port_streams_[port]->discard_until_fill(discard_end);
      for (int t = 0; t < 4; ++t) {
        channel_streams_[port * 4 + static_cast<size_t>(t)]->discard_until_fill(discard_end);
        lanes_.relax_markers(4 * p + t);
        dpll_[port * 4 + static_cast<size_t>(t)].went_down = false;
      }
      expect_down_[port] = true;
    }
    uint32_t mode = 0;
    for (int p = 0; p < otn::kPorts; ++p) mode |= spec_.config.mode_10g[static_cast<size_t>(p)] ? 1u << p : 0;
    // The line already sends the new mode, while port_oh reads the old one
    // until the first frame start after the write. The checks stay
    // interrupted until then, so an old-mode decision is not an error.
    std::vector<int> changed;
    for (int c : affected)
      if (c % 4 == 0) changed.push_back(c / 4);
    for (int p : changed) mode_pending_[static_cast<size_t>(p)] = UINT64_MAX;
    reg(true, kRegPortMode, mode, [this, changed](uint32_t, uint64_t, uint64_t ack) {
      for (int p : changed) mode_pending_[static_cast<size_t>(p)] = ack - 1;
    });
  } else if (step.verb == "mode_toggle") {
    toggle_mode(parse_list(a[0], otn::kPorts), std::stoi(a[1]), "the PORT_MODE writes of line " + std::to_string(step.line));
  } else if (step.verb == "frame_error") {
    frame_error(step);
  } else if (step.verb == "wait_down") {
    step_deadline_ = now_ + to_fs(parse_time(a[1]));
  } else if (step.verb == "expect_register") {
    expect_register(step);
  } else if (step.verb == "set_nominal") {
    set_nominal(step);
  } else if (step.verb == "nominal_pulse") {
    nominal_pulse(step);
  } else if (step.verb == "wait_dpll") {
    step_deadline_ = now_ + to_fs(parse_time(a.back()));
  } else if (step.verb == "set_bmp") {
    // The line switches at the next frame that the mapper builds. The write
    // waits for the changed channels' decision of an earlier frame, so that
    // the first frame read in the new mapping is the first one sent in it.
    bool bmp = a[1] == "bmp";
    std::vector<int> channels = parse_list(a[0], otn::kChannels);
    size_t port = static_cast<size_t>(channels.front() / 4);
    bool mode_10g = spec_.config.mode_10g[port];
    LineClock& line = line_[port];
    map_leads_.clear();
    map_affected_.clear();
    for (int c : channels) {
      size_t channel = static_cast<size_t>(c);
      if (spec_.config.bmp[channel] == bmp) continue;
      spec_.config.bmp[channel] = bmp;
      uint64_t first = line.port->set_bmp(c, bmp);
      if (mode_10g && channel % 4 != 0) continue;
      if (mode_10g) {
        for (int t = 0; t < 4; ++t) map_affected_.push_back(static_cast<int>(4 * port) + t);
        map_leads_.push_back({c, true, static_cast<uint8_t>(spec_.config.mfas_start[port] + first), 1});
      } else {
        map_affected_.push_back(c);
        map_leads_.push_back({c, false, static_cast<uint8_t>(first), 2});
      }
    }
    if (!line.running) map_leads_.clear();
    map_value_ = 0;
    for (int c = 0; c < otn::kChannels; ++c) map_value_ |= spec_.config.bmp[static_cast<size_t>(c)] ? 1u << c : 0;
    map_sent_ = false;
    map_late_ = a.size() == 3;
    map_send_at_ = 0;
    if (map_late_ && !mode_10g) Report::get().fail("set_bmp (line %d): a late write needs a 10G port", step.line);
    step_deadline_ = now_ + to_fs(1e-3);
    guard_others(map_affected_);
    for (int c : map_affected_) {
      size_t channel = static_cast<size_t>(c);
      chan_disturbed_[channel] = true;
      expect_chan_down_[channel] = true;
      dpll_[channel].went_down = false;
    }
  }
}

bool Harness::step_done(const Step& step) {
  const auto& a = step.args;
  if (lane_step(step.verb)) return lane_step_done(step);
  if (slip_verb(step.verb)) return slip_step_done(step);
  if (HistoryCheck::handles(step.verb)) return history_->done(step);

  if (step.verb == "wait") {
    if (wait_phase_ == 0) {
      if (!acquired(nullptr)) {
        if (now_ > step_deadline_) {
          std::string missing;
          acquired(&missing);
          Report::get().fail("not acquired within %s (line %d): %s", a[1].c_str(), step.line, missing.c_str());
          aborted_ = true;
        }
        return false;
      }
      Report::get().note("acquired after %.1f us", static_cast<double>(now_ - step_start_) / 1e9);
      clear_counters();
      needs_clear_ = false;
      wait_phase_ = 1;
      return false;
    }
    return clear_pending_ == 0;
  }

  if (step.verb == "run") return now_ >= step_deadline_;
  if (step.verb == "access_after_reset") {
    if (step_pending_ > 0 && now_ > step_start_ + to_fs(1e-3)) {
      Report::get().fail("access_after_reset (line %d): no reply within 1 ms", step.line);
      aborted_ = true;
      return false;
    }
    return step_pending_ == 0 && reg_idle();
  }
  if (step.verb == "mgmt" || step.verb == "trace_start" || step.verb == "trace_cmd" || step.verb == "trace_check" ||
      step.verb == "trace_busy" || step.verb == "parity_error" || step.verb == "trace_arm" || step.verb == "trace_expect")
    return step_pending_ == 0 && reg_idle();
  if (step.verb == "trace_status" || step.verb == "trace_start_stop" || step.verb == "row_miss" ||
      step.verb == "reset_queued")
    return step_pending_ == 0 && reg_idle();
  if (step.verb == "trace_write_wait") {
    if (trace_write_words_ != 0) {
      Report::get().note("the trace store issued a write command of %d words", trace_write_words_);
      trace_write_words_ = 0;
      return true;
    }
    if (now_ > step_deadline_) {
      Report::get().fail("trace_write_wait (line %d): no write command within %s", step.line, a[0].c_str());
      aborted_ = true;
    }
    return false;
  }
  if (step.verb == "trace_wait") {
    if (trace_stopped_) return reg_idle();
    if (step_pending_ > 0) return false;
    if (now_ > step_deadline_) {
      Report::get().fail("trace_wait (line %d): capture not stopped within %s", step.line, a[0].c_str());
      aborted_ = true;
      return false;
    }
    if (now_ >= trace_poll_) {
      trace_poll_ = now_ + to_fs(20e-6);
      mgmt_read({kRegTraceStatus}, "TRACE_STATUS poll", [this](const eth::Reply& reply) {
        if (reply.items[0] & kStatusStopped) {
          trace_stopped_ = true;
          trace_stopped_time_ = now_;
          if (trace_stop_cycle_ == 0) trace_stop_cycle_ = core_cycle_;
        }
      });
    }
    return false;
  }
  if (step.verb == "expect_holdover") return step_pending_ == 0;
  if (step.verb == "frame_error" || step.verb == "set_nominal") return reg_idle();
  if (step.verb == "expect_register") return step_pending_ == 0 && reg_idle();
  if (step.verb == "wait_dpll") {
    if (dpll_reached(step, false)) {
      dpll_reached(step, true);
      return true;
    }
    if (now_ > step_deadline_) {
      dpll_reached(step, true);
      Report::get().fail("wait_dpll (line %d): the DPLLs of %s did not reach the state within %s", step.line,
                         a[0].c_str(), a.back().c_str());
      aborted_ = true;
    }
    return false;
  }
  if (step.verb == "wait_down") {
    bool down = true;
    for (int c : parse_list(a[0], otn::kChannels)) down = down && dpll_[static_cast<size_t>(c)].went_down;
    if (down) return true;
    if (now_ > step_deadline_) {
      Report::get().fail("wait_down (line %d): not every channel of %s went to down within %s", step.line,
                         a[0].c_str(), a[1].c_str());
      aborted_ = true;
    }
    return false;
  }
  if (step.verb == "nominal_pulse") {
    if (pulse_channel_ < 0) return reg_idle();
    if (now_ > step_deadline_) {
      Report::get().fail("nominal_pulse (line %d): channel %d took no DPLL sample with the pulsed word within 1 ms",
                         step.line, pulse_channel_);
      pulse_channel_ = -1;
      aborted_ = true;
    }
    return false;
  }
  if (step.verb == "check_overhead") return overhead_pending_ == 0;
  if (step.verb == "set_mode" || step.verb == "mode_toggle") return reg_idle();

  if (step.verb == "set_bmp") {
    if (map_sent_) return reg_idle();
    bool ready = true;
    for (const MapLead& lead : map_leads_) ready = ready && decided(lead, lead.frames_before);
    if (!ready) {
      if (now_ > step_deadline_) {
        Report::get().fail("set_bmp (line %d): no decision of the changed channels placed the write within 1 ms",
                           step.line);
        aborted_ = true;
      }
      return false;
    }
    if (map_late_ && map_send_at_ == 0) map_send_at_ = now_ + to_fs(kLateWrite);
    if (now_ < map_send_at_) return false;
    map_sent_ = true;
    std::string cause = "the mapping change on line " + std::to_string(step.line);
    interrupt_channels(map_affected_, cause);
    std::vector<MapLead> leads = map_leads_;
    bool late = map_late_;
    for (const MapLead& lead : leads) {
      if (!lead.odtu) continue;
      Takeover& take = takeover_[static_cast<size_t>(lead.channel / 4)];
      take = Takeover();
      take.armed = true;
      take.new_bmp = spec_.config.bmp[static_cast<size_t>(lead.channel)];
      take.old_bmp = !take.new_bmp;
      take.line_mfas = static_cast<uint8_t>(lead.first_mfas + (late ? 1 : 0));
      take.line = step.line;
      take.late = late;
      // the first frame sent in the new mapping is decided in the old one
      if (late) odtu_checks_[static_cast<size_t>(lead.channel)]->interrupt_begin(cause);
    }
    reg(true, kRegChanBmp, map_value_, [this, leads, late](uint32_t, uint64_t, uint64_t ack) {
      for (const MapLead& lead : leads)
        if (!lead.odtu) line_[static_cast<size_t>(lead.channel / 4)].port->receiver().drop_odu1_reference(lead.channel);
      // core_regs holds the new value from the cycle before its acknowledge
      for (const MapLead& lead : leads) {
        if (!lead.odtu) continue;
        Takeover& take = takeover_[static_cast<size_t>(lead.channel / 4)];
        take.acked = true;
        take.effect = ack - 1;
      }
      for (const MapLead& lead : leads)
        if (!late && decided(lead, 0))
          Report::get().fail("channel %d: CHAN_BMP write acknowledged after the decision of the first frame in "
                             "the new mapping (MFAS %02x)", lead.channel, lead.first_mfas);
    });
    return false;
  }

  if (step.verb == "reset") {
    int64_t limit = step_start_ + to_fs(400e-6);
    if (step_pending_ > 0 && now_ > limit) {
      Report::get().fail("reset %s (line %d): no reply to the requests around the reset within 400 us", a[0].c_str(),
                         step.line);
      aborted_ = true;
      return false;
    }
    if (step_pending_ > 0) return false;
    for (int d = 0; d < kDomains; ++d) {
      uint64_t started = reset_started_[static_cast<size_t>(d)];
      if (started == 0) continue;
      const DomainReset& domain = domains_[static_cast<size_t>(d)];
      if (domain.count != started)
        Report::get().fail("reset %s (line %d): the %s domain was reset %llu times, expected once", a[0].c_str(),
                           step.line, kDomainNames[d], static_cast<unsigned long long>(domain.count + 1 - started));
      else if (domain.in_reset)
        Report::get().fail("reset %s (line %d): the %s domain is still in reset", a[0].c_str(), step.line,
                           kDomainNames[d]);
      if (!domain.reply_seen)
        Report::get().fail("reset %s (line %d): no reply seen to the reset write", a[0].c_str(), step.line);
    }
    if (a[0] == "tx") tx_drop_grace_ = core_cycle_ + 2000;
    return true;
  }

  return true;
}

// management checks

// core-side accesses that a request will make, in order
std::vector<std::shared_ptr<Access>> Harness::expect_request(const eth::Request& request) {
  std::vector<std::shared_ptr<Access>> accesses;
  auto add = [this, &accesses](bool write, uint32_t address, uint32_t data) {
    if (address >= kCoreLimit) return;
    auto access = std::make_shared<Access>();
    access->write = write;
    access->addr = address;
    access->data = data;
    expect_access(access);
    accesses.push_back(access);
  };
  if (request.opcode == eth::kOpRead)
    for (uint32_t address : request.items) add(false, address, 0);
  if (request.opcode == eth::kOpWrite)
    for (size_t i = 0; i + 1 < request.items.size(); i += 2) add(true, request.items[i], request.items[i + 1]);
  if (request.opcode == eth::kOpTraceStatus)
    for (uint32_t k = 0; k < 4; ++k) add(false, kRegTraceStatus + 4 * k, 0);
  return accesses;
}

// a reply must follow every core access of its request
void Harness::accesses_done(const std::vector<std::shared_ptr<Access>>& accesses, const std::string& what) {
  for (const auto& access : accesses) {
    if (access->acked) continue;
    Report::get().fail("%s: reply received before its %s of %03x reached the core", what.c_str(),
                       access->write ? "write" : "read", access->addr);
    auto it = std::find(core_expected_.begin(), core_expected_.end(), access);
    if (it != core_expected_.end()) core_expected_.erase(it);
  }
}

void Harness::mgmt_send(const eth::Request& request, const char* what, ReplyCheck check, uint8_t status) {
  std::vector<std::shared_ptr<Access>> accesses = expect_request(request);
  ++step_pending_;
  ++mgmt_pending_;
  std::string name = what;
  host_->request(request, [this, name, check, status, accesses](const eth::Reply& reply) {
    bool good = reply_ok(reply, name.c_str(), status);
    if (good || reply.ok) accesses_done(accesses, name);
    if (good && check) check(reply);
    --step_pending_;
    --mgmt_pending_;
  });
}

void Harness::mgmt_read(const std::vector<uint32_t>& addresses, const char* what, ReplyCheck check) {
  mgmt_send(read_request(addresses), what, [addresses, check, what](const eth::Reply& reply) {
    if (reply.items.size() != addresses.size()) {
      Report::get().fail("%s: %zu items for %zu addresses", what, reply.items.size(), addresses.size());
      return;
    }
    if (check) check(reply);
  });
}

void Harness::mgmt_write(const std::vector<std::pair<uint32_t, uint32_t>>& writes, const char* what, ReplyCheck check) {
  mgmt_send(write_request(writes), what, check);
}

void Harness::mgmt_check(const std::string& name) {
  if (mgmt_error_check(name)) return;
  auto expect_value = [](const char* what, uint32_t value, uint32_t want) {
    if (value != want) Report::get().fail("%s reads %08x, expected %08x", what, value, want);
  };

  if (name == "registers") {
    uint32_t pattern = static_cast<uint32_t>(random_());
    mgmt_read({kRegId, kRegMacHigh, kRegMacLow, kRegIpAddress, 0x500, 0x900}, "register read",
              [expect_value](const eth::Reply& reply) {
                expect_value("ID", reply.items[0], kDesignId);
                expect_value("MAC_ADDR_HI", reply.items[1], 0x0200);
                expect_value("MAC_ADDR_LO", reply.items[2], 0x4F544E01);
                expect_value("IP_ADDR", reply.items[3], 0xC0A80A0A);
                expect_value("unmapped 0x500", reply.items[4], 0);
                expect_value("unmapped 0x900", reply.items[5], 0);
              });
    mgmt_write({{kRegScratch, pattern}, {kRegTraceChanMask, 0x00005A5A}, {0x900, 0x12345678}}, "register write");
    mgmt_read({kRegScratch, kRegTraceChanMask, 0x900}, "register read back",
              [expect_value, pattern](const eth::Reply& reply) {
                expect_value("SCRATCH", reply.items[0], pattern);
                expect_value("TRACE_CHAN_MASK", reply.items[1], 0x00005A5A);
                expect_value("unmapped 0x900 after a write", reply.items[2], 0);
              });
    mgmt_write({{kRegTraceChanMask, 0xFFFF}}, "TRACE_CHAN_MASK restored");

    // a new address is used from the reply to its write on
    uint32_t moved = 0xC0A80A0B;
    mgmt_write({{kRegIpAddress, moved}}, "IP_ADDR write", [this, moved](const eth::Reply&) { host_->set_device_ip(moved); });
    mgmt_read({kRegIpAddress}, "IP_ADDR at the new address",
              [expect_value, moved](const eth::Reply& reply) { expect_value("IP_ADDR", reply.items[0], moved); });
    mgmt_write({{kRegIpAddress, 0xC0A80A0A}}, "IP_ADDR restored",
               [this](const eth::Reply&) { host_->set_device_ip(0xC0A80A0A); });

    // read-clear counters count the frames around their clear exactly
    mgmt_write({{kRegEthTxFrames, 0}}, "ETH_TX_FRAMES clear");
    mgmt_read({kRegEthTxFrames}, "ETH_TX_FRAMES",
              [expect_value](const eth::Reply& reply) { expect_value("ETH_TX_FRAMES after its clear", reply.items[0], 1); });
    return;
  }

  if (name == "arp") {
    ++step_pending_;
    ++mgmt_pending_;
    uint64_t before = host_->counters().arp_replies;
    host_->arp([this](const eth::Reply& reply) {
      if (!reply.ok) Report::get().fail("ARP: no reply (%s)", reply.error.c_str());
      else if (reply.items.size() != 2 || reply.items[0] != 0x0200 || reply.items[1] != 0x4F544E01)
        Report::get().fail("ARP reply does not carry the default MAC address");
      --step_pending_;
      --mgmt_pending_;
    });
    // a request for another address gets no reply, and then a register read still works
    host_->send_raw(host_->arp_frame(1, 0xC0A80A63));
    mgmt_read({kRegId}, "read after an ARP request for another address",
              [this, before, expect_value](const eth::Reply& reply) {
                expect_value("ID", reply.items[0], kDesignId);
                if (host_->counters().arp_replies != before + 1)
                  Report::get().fail("ARP: %llu replies for one request to the device and one to another address",
                                     static_cast<unsigned long long>(host_->counters().arp_replies - before));
              });
    return;
  }

  if (name == "bad_fcs") {
    uint32_t pattern = static_cast<uint32_t>(random_());
    mgmt_write({{kRegScratch, pattern}, {kRegEthRxBadFcs, 0}, {kRegMgmtAlarm, 0xFFFFFFFF}}, "clear before bad frames",
               [this, pattern](const eth::Reply&) {
                 // three writes with a wrong FCS, which must be dropped unexecuted
                 for (int k = 0; k < 3; ++k) {
                   std::vector<uint8_t> frame = host_->udp_frame(
                       host_->session(), static_cast<uint16_t>(host_->sequence() + 100 + k),
                       write_request({{kRegScratch, ~pattern}}));
                   uint32_t fcs = eth::Host::crc32(frame.data(), frame.size()) ^ 0x00010000u;
                   for (int b = 0; b < 4; ++b) frame.push_back(static_cast<uint8_t>(fcs >> (8 * b)));
                   host_->send_raw(frame, false);
                 }
               });
    mgmt_read({kRegScratch, kRegEthRxBadFcs, kRegMgmtAlarm}, "counters after bad frames",
              [expect_value, pattern](const eth::Reply& reply) {
                expect_value("SCRATCH after writes with a bad FCS", reply.items[0], pattern);
                expect_value("ETH_RX_BAD_FCS", reply.items[1], 3);
                if (!(reply.items[2] & 1)) Report::get().fail("MGMT_ALARM %08x without the bad FCS bit", reply.items[2]);
              });
    return;
  }

  if (name == "back_to_back") {
    // eight requests at the minimum gap, each read seeing the write before it
    host_->set_gap(12);
    std::vector<eth::Request> requests;
    std::vector<uint32_t> patterns;
    for (int k = 0; k < 4; ++k) {
      patterns.push_back(static_cast<uint32_t>(random_()));
      requests.push_back(write_request({{kRegScratch, patterns.back()}}));
      requests.push_back(read_request({kRegScratch, kRegId}));
    }
    auto accesses = std::make_shared<std::vector<std::vector<std::shared_ptr<Access>>>>();
    for (const eth::Request& request : requests) accesses->push_back(expect_request(request));
    uint16_t sequence = host_->sequence();
    step_pending_ += static_cast<int>(requests.size());
    mgmt_pending_ += static_cast<int>(requests.size());
    host_->burst(requests, [this, sequence, patterns, accesses](const eth::Reply& reply) {
      uint16_t index = static_cast<uint16_t>(reply.sequence - sequence);
      if (reply_ok(reply, "back-to-back request")) {
        if (index < accesses->size()) accesses_done((*accesses)[index], "back-to-back request");
        if (reply.attempts != 1) Report::get().fail("back-to-back request %u needed %u copies", index, reply.attempts);
        if (index % 2 == 1 && index / 2 < patterns.size() &&
            (reply.items.size() != 2 || reply.items[0] != patterns[index / 2] || reply.items[1] != kDesignId))
          Report::get().fail("back-to-back read %u returned %s", index,
                             reply.items.empty() ? "nothing" : hex_bytes(reinterpret_cast<const uint8_t*>(reply.items.data()), 4 * reply.items.size()).c_str());
      }
      --step_pending_;
      --mgmt_pending_;
    });
    mgmt_read({kRegEthRxDropped}, "ETH_RX_DROPPED after back-to-back requests",
              [expect_value](const eth::Reply& reply) { expect_value("ETH_RX_DROPPED", reply.items[0], 0); });
    return;
  }

  if (name == "lost_reply") {
    ++expected_repeats_;
    // A second execution would clear ETH_TX_FRAMES again, so it would read 1
    // and not 2 (the lost reply and its repeat).
    uint32_t pattern = static_cast<uint32_t>(random_());
    mgmt_write({{kRegMgmtRepeats, 0}}, "MGMT_REPEATS clear", [this](const eth::Reply&) { host_->drop_next_reply(); });
    eth::Request lost = write_request({{kRegEthTxFrames, 0}, {kRegScratch, pattern}});
    mgmt_send(lost, "write whose reply is lost", [](const eth::Reply& reply) {
      if (reply.attempts != 2) Report::get().fail("write with a lost reply answered after %u copies, expected 2", reply.attempts);
    });
    mgmt_read({kRegEthTxFrames, kRegMgmtRepeats, kRegScratch}, "counters after a lost reply",
              [expect_value, pattern](const eth::Reply& reply) {
                expect_value("ETH_TX_FRAMES after a repeated clear", reply.items[0], 2);
                expect_value("MGMT_REPEATS", reply.items[1], 1);
                expect_value("SCRATCH", reply.items[2], pattern);
              });
    return;
  }

  if (name == "lost_reset_reply") {
    ++expected_repeats_;
    // the reply to an SDRAM reset write is lost, and the repeat must not reset again
    mgmt_write({{kRegMgmtRepeats, 0}}, "MGMT_REPEATS clear", [this](const eth::Reply&) {
      host_->drop_next_reply();
      lost_reset_count_ = domains_[kSdram].count;
    });
    mgmt_send(write_request({{kRegDomainReset, 1u << kSdram}}), "reset write whose reply is lost",
              [this](const eth::Reply& reply) {
                if (reply.attempts != 2)
                  Report::get().fail("reset write with a lost reply answered after %u copies, expected 2", reply.attempts);
              });
    mgmt_read({kRegMgmtRepeats, kRegScratch}, "counters after a lost reset reply", [this, expect_value](const eth::Reply& reply) {
      expect_value("MGMT_REPEATS", reply.items[0], 1);
      if (domains_[kSdram].count != lost_reset_count_ + 1)
        Report::get().fail("the SDRAM domain was reset %llu times for one write with a lost reply",
                           static_cast<unsigned long long>(domains_[kSdram].count - lost_reset_count_));
    });
    return;
  }

  if (name == "host_restart_same_sequence") {
    // the new session's first request carries the sequence of the kept reply
    uint32_t first = static_cast<uint32_t>(random_());
    uint32_t second = ~first;
    mgmt_write({{kRegScratch, first}}, "write before the restart", [this](const eth::Reply& reply) {
      uint32_t old_session = host_->session();
      host_->restart(reply.sequence);
      if (host_->session() == old_session) Report::get().fail("host restart kept its session");
    });
    mgmt_write({{kRegScratch, second}}, "first write of the new session");
    mgmt_read({kRegScratch}, "read after the restart",
              [expect_value, second](const eth::Reply& reply) { expect_value("SCRATCH", reply.items[0], second); });
    return;
  }

  if (name == "second_host_sequence") {
    // another session reuses the sequence of the kept reply
    uint32_t first = static_cast<uint32_t>(random_());
    uint32_t second = first ^ 0x5A5A5A5A;
    mgmt_write({{kRegScratch, first}}, "write of the first host", [this, second](const eth::Reply& reply) {
      eth::Request request = write_request({{kRegScratch, second}});
      std::vector<std::shared_ptr<Access>> accesses = expect_request(request);
      ++step_pending_;
      ++mgmt_pending_;
      uint32_t other = host_->session() ^ 0x13572468u;
      host_->request_as(other, reply.sequence, request, [this, accesses](const eth::Reply& answer) {
        if (reply_ok(answer, "write of the second host")) accesses_done(accesses, "write of the second host");
        --step_pending_;
        --mgmt_pending_;
      });
      mgmt_read({kRegScratch}, "read of the first host",
                [second](const eth::Reply& read) {
                  if (read.items[0] != second)
                    Report::get().fail("SCRATCH reads %08x after the second host's write of %08x", read.items[0], second);
                });
    });
    return;
  }

  if (name == "capture_repeat") {
    ++expected_repeats_;
    // a start and trigger whose reply is lost, repeated after the capture has stopped
    mgmt_write({{kRegTraceCtrl, 0}, {kRegTracePostCount, 64}}, "trace setup",
               [this](const eth::Reply&) { host_->drop_next_reply(); });
    mgmt_write({{kRegTraceCmd, kTraceStart | kTraceTrigger}}, "capture command with a lost reply",
               [](const eth::Reply& reply) {
                 if (reply.attempts != 2) Report::get().fail("capture command answered after %u copies", reply.attempts);
               });
    mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status after the repeat", [this](const eth::Reply& reply) {
      if (reply.items.size() != 4) return;
      if (!(reply.items[0] & kStatusStopped) || (reply.items[0] & kStatusRunning))
        Report::get().fail("TRACE_STATUS %08x after a repeated capture command, expected stopped", reply.items[0]);
      capture_written_ = reply.items[3];
    });
    mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status again", [this](const eth::Reply& reply) {
      if (reply.items.size() == 4 && reply.items[3] != capture_written_)
        Report::get().fail("TRACE_WRITTEN moved from %u to %u after the capture stopped", capture_written_, reply.items[3]);
    });
    return;
  }
}

// management errors, address changes and unmapped addresses

bool Harness::mgmt_error_check(const std::string& name) {
  if (name == "frame_errors") mgmt_frame_errors();
  else if (name == "request_errors") mgmt_request_errors();
  else if (name == "address_change") mgmt_address_change();
  else if (name == "unmapped_reads") mgmt_unmapped_reads();
  else return false;
  return true;
}

// Each stage sends what it needs and calls next from the completion of its
// last request. A completion runs before the host takes its next queued
// request, so frames reach the device in the order of the stages.
void Harness::mgmt_sequence(std::vector<Stage> stages) {
  auto list = std::make_shared<std::vector<Stage>>(std::move(stages));
  auto index = std::make_shared<size_t>(0);
  auto run = std::make_shared<std::function<void()>>();
  ++step_pending_;
  *run = [this, list, index, run]() {
    if (*index == list->size()) {
      --step_pending_;
      *run = nullptr;
      return;
    }
    Stage& stage = (*list)[(*index)++];
    stage(*run);
  };
  std::function<void()> start = *run;
  start();
}

// A failed reply ends the case, so a broken sequence never waits for the
// time limit.
void Harness::mgmt_then(const eth::Request& request, const char* what, uint8_t status, ReplyCheck check,
                        std::function<void()> then) {
  std::vector<std::shared_ptr<Access>> accesses;
  if (status == eth::kStatusDone) accesses = expect_request(request);
  ++mgmt_pending_;
  std::string name = what;
  host_->request(request, [this, name, status, check, then, accesses](const eth::Reply& reply) {
    --mgmt_pending_;
    if (!reply_ok(reply, name.c_str(), status)) {
      aborted_ = true;
      return;
    }
    if (reply.attempts != 1) Report::get().fail("%s answered after %u copies", name.c_str(), reply.attempts);
    accesses_done(accesses, name);
    if (check) check(reply);
    if (then) then();
  });
}

void Harness::mgmt_counts(const char* what, std::function<void(const MgmtCounts&)> check,
                          std::function<void()> then) {
  eth::Request request =
      read_request({kRegEthRxGood, kRegEthRxBadFcs, kRegEthRxDropped, kRegMgmtRepeats, kRegMgmtAlarm, kRegScratch});
  std::string name = what;
  mgmt_then(request, what, eth::kStatusDone, [name, check](const eth::Reply& reply) {
    if (reply.items.size() != 6) {
      Report::get().fail("%s: %zu items for 6 addresses", name.c_str(), reply.items.size());
      return;
    }
    check({reply.items[0], reply.items[1], reply.items[2], reply.items[3], reply.items[4], reply.items[5]});
  }, then);
}

void Harness::mgmt_frame_errors() {
  auto base = std::make_shared<MgmtCounts>();
  uint32_t first = static_cast<uint32_t>(random_());
  uint32_t second = static_cast<uint32_t>(random_());
  uint32_t third = static_cast<uint32_t>(random_());
  std::vector<Stage> stages;

  stages.push_back([this, first](std::function<void()> next) {
    mgmt_then(write_request({{kRegScratch, first}, {kRegMgmtAlarm, 0xFFFFFFFF}}), "clear before frame errors",
              eth::kStatusDone, {}, next);
  });
  stages.push_back([this, base, first](std::function<void()> next) {
    mgmt_counts("counters before the damaged preambles", [base, first](const MgmtCounts& counts) {
      *base = counts;
      if (counts.scratch != first || counts.alarm != 0)
        Report::get().fail("SCRATCH %08x and MGMT_ALARM %08x before the frame errors", counts.scratch, counts.alarm);
    }, next);
  });

  // a damaged preamble byte and a damaged SFD, both ignored and not counted
  stages.push_back([this, base, first](std::function<void()> next) {
    eth::Request write = write_request({{kRegScratch, ~first}});
    eth::FrameShape damaged;
    damaged.preamble_byte = 3;
    damaged.preamble_value = 0x57;
    host_->send_shaped(host_->udp_frame(host_->session(), raw_sequence(), write), damaged);
    eth::FrameShape sfd;
    sfd.preamble_byte = 7;
    sfd.preamble_value = 0xD4;
    host_->send_shaped(host_->udp_frame(host_->session(), raw_sequence(), write), sfd);
    mgmt_counts("counters after the damaged preambles", [base, first](const MgmtCounts& counts) {
      expect_rise("ETH_RX_GOOD after two damaged preambles", base->good, counts.good, 1);
      expect_rise("ETH_RX_BAD_FCS after two damaged preambles", base->bad_fcs, counts.bad_fcs, 0);
      expect_rise("ETH_RX_DROPPED after two damaged preambles", base->dropped, counts.dropped, 0);
      if (counts.alarm != 0) Report::get().fail("MGMT_ALARM %08x after two damaged preambles", counts.alarm);
      if (counts.scratch != first)
        Report::get().fail("SCRATCH %08x after writes with a damaged preamble, expected %08x", counts.scratch, first);
      *base = counts;
    }, next);
  });

  // one preamble byte is enough
  stages.push_back([this, second](std::function<void()> next) {
    eth::Request write = write_request({{kRegScratch, second}});
    std::vector<std::shared_ptr<Access>> accesses = expect_request(write);
    eth::FrameShape short_preamble;
    short_preamble.preamble_bytes = 1;
    ++mgmt_pending_;
    host_->burst_once({{write, short_preamble}}, [this, accesses, next](const eth::Reply& reply) {
      --mgmt_pending_;
      if (!reply_ok(reply, "write after a preamble of one byte")) {
        aborted_ = true;
        return;
      }
      accesses_done(accesses, "write after a preamble of one byte");
      next();
    });
  });
  stages.push_back([this, base, second](std::function<void()> next) {
    mgmt_counts("counters after a preamble of one byte", [base, second](const MgmtCounts& counts) {
      expect_rise("ETH_RX_GOOD after a preamble of one byte", base->good, counts.good, 2);
      if (counts.scratch != second)
        Report::get().fail("SCRATCH %08x after a write with a preamble of one byte, expected %08x", counts.scratch,
                           second);
      *base = counts;
    }, next);
  });

  // RX_ER in a frame with a good FCS, a frame of 1519 bytes, and one of 1518 that is executed
  stages.push_back([this, second, third](std::function<void()> next) {
    eth::Request wrong = write_request({{kRegScratch, ~second}});
    eth::FrameShape coding;
    coding.error_byte = 20;
    host_->send_shaped(host_->udp_frame(host_->session(), raw_sequence(), wrong), coding);
    host_->send_shaped(host_->padded_frame(host_->session(), raw_sequence(), wrong, 1519), eth::FrameShape());

    eth::Request write = write_request({{kRegScratch, third}});
    std::vector<std::shared_ptr<Access>> accesses = expect_request(write);
    eth::FrameShape longest;
    longest.length = 1518;
    ++mgmt_pending_;
    host_->burst_once({{write, longest}}, [this, accesses, next](const eth::Reply& reply) {
      --mgmt_pending_;
      if (!reply_ok(reply, "write in a frame of 1518 bytes")) {
        aborted_ = true;
        return;
      }
      accesses_done(accesses, "write in a frame of 1518 bytes");
      next();
    });
  });
  stages.push_back([this, base, third](std::function<void()> next) {
    mgmt_counts("counters after RX_ER and long frames", [base, third](const MgmtCounts& counts) {
      expect_rise("ETH_RX_BAD_FCS after a frame with RX_ER", base->bad_fcs, counts.bad_fcs, 1);
      expect_rise("ETH_RX_DROPPED after a frame of 1519 bytes", base->dropped, counts.dropped, 1);
      expect_rise("ETH_RX_GOOD after frames of 1518 and 1519 bytes", base->good, counts.good, 2);
      if ((counts.alarm & 7) != 3)
        Report::get().fail("MGMT_ALARM %08x after RX_ER and a frame of 1519 bytes, expected bits 0 and 1", counts.alarm);
      if (counts.scratch != third)
        Report::get().fail("SCRATCH %08x after a frame of 1518 bytes, expected %08x", counts.scratch, third);
    }, next);
  });
  stages.push_back([this](std::function<void()> next) {
    mgmt_then(write_request({{kRegMgmtAlarm, 0xFFFFFFFF}}), "MGMT_ALARM clear", eth::kStatusDone, {}, next);
  });
  stages.push_back([this, base](std::function<void()> next) {
    mgmt_counts("counters before the receive buffer fills", [base](const MgmtCounts& counts) { *base = counts; },
                next);
  });

  // Three requests of 64 core reads keep the engine busy for about 56 us,
  // while three frames of 1518 bytes arrive behind them. The first two fit in
  // the 4088 usable bytes of the receive buffer beside the requests, and the
  // third finds no room before the engine has taken the first.
  stages.push_back([this](std::function<void()> next) {
    std::vector<std::pair<eth::Request, eth::FrameShape>> frames;
    auto accesses = std::make_shared<std::vector<std::vector<std::shared_ptr<Access>>>>();
    for (int k = 0; k < 3; ++k) {
      frames.push_back({read_request(std::vector<uint32_t>(kBatchLimit, kRegId)), eth::FrameShape()});
      accesses->push_back(expect_request(frames.back().first));
    }
    eth::FrameShape longest;
    longest.length = 1518;
    for (int k = 0; k < 3; ++k) frames.push_back({read_request({kRegIpAddress}), longest});
    uint16_t sequence = host_->sequence();
    auto left = std::make_shared<int>(static_cast<int>(frames.size()));
    mgmt_pending_ += static_cast<int>(frames.size());
    host_->burst_once(frames, [this, sequence, accesses, left, next](const eth::Reply& reply) {
      --mgmt_pending_;
      uint16_t index = static_cast<uint16_t>(reply.sequence - sequence);
      if (index == 5) {
        if (!reply.timed_out) Report::get().fail("third frame of 1518 bytes answered, the receive buffer had no room");
      } else if (!reply.ok) {
        Report::get().fail("request %u in front of the full receive buffer got no reply", index);
      } else if (index < 3) {
        accesses_done((*accesses)[index], "request of 64 reads");
        if (reply.items.size() != kBatchLimit) Report::get().fail("request of 64 reads answered with %zu items", reply.items.size());
        for (uint32_t item : reply.items)
          if (item != kDesignId) {
            Report::get().fail("ID reads %08x in a request of 64 reads", item);
            break;
          }
      } else if (reply.items.size() != 1 || reply.items[0] != 0xC0A80A0A) {
        Report::get().fail("read of IP_ADDR in a frame of 1518 bytes returned the wrong data");
      }
      if (--*left == 0) next();
    });
  });
  stages.push_back([this, base, third](std::function<void()> next) {
    mgmt_counts("counters after the receive buffer filled", [base, third](const MgmtCounts& counts) {
      expect_rise("ETH_RX_DROPPED after a frame that found the receive buffer full", base->dropped, counts.dropped, 1);
      expect_rise("ETH_RX_GOOD after the receive buffer filled", base->good, counts.good, 6);
      expect_rise("ETH_RX_BAD_FCS after the receive buffer filled", base->bad_fcs, counts.bad_fcs, 0);
      if ((counts.alarm & 7) != 2)
        Report::get().fail("MGMT_ALARM %08x after the receive buffer filled, expected bit 1 alone", counts.alarm);
      if (counts.scratch != third) Report::get().fail("SCRATCH %08x after the receive buffer filled", counts.scratch);
    }, next);
  });
  mgmt_sequence(std::move(stages));
}

void Harness::mgmt_request_errors() {
  auto base = std::make_shared<MgmtCounts>();
  auto kept = std::make_shared<eth::Reply>();
  uint32_t pattern = static_cast<uint32_t>(random_());
  std::vector<Stage> stages;

  stages.push_back([this, pattern](std::function<void()> next) {
    mgmt_then(write_request({{kRegScratch, pattern}, {kRegMgmtAlarm, 0xFFFFFFFF}}), "clear before request errors",
              eth::kStatusDone, {}, next);
  });
  stages.push_back([this, base](std::function<void()> next) {
    mgmt_counts("counters before the refused requests", [base](const MgmtCounts& counts) { *base = counts; }, next);
  });

  // refused with status 2 and no items, none of them executed
  std::vector<std::pair<eth::Request, const char*>> refused = {
      {{0, 1, {kRegScratch}}, "request of opcode 0"},
      {{5, 1, {kRegScratch}}, "request of opcode 5"},
      {{0x7F, 1, {kRegScratch}}, "request of opcode 0x7F"},
      {{eth::kOpRead, 0, {}}, "read of 0 registers"},
      {read_request(std::vector<uint32_t>(kBatchLimit + 1, kRegId)), "read of 65 registers"},
      {{eth::kOpWrite, 0, {}}, "write of 0 registers"},
      {write_request(std::vector<std::pair<uint32_t, uint32_t>>(kBatchLimit + 1, {kRegScratch, ~pattern})),
       "write of 65 registers"},
      {{eth::kOpTraceRead, 0, {0}}, "trace read of 0 words"},
      {{eth::kOpTraceRead, 257, {0}}, "trace read of 257 words"}};
  for (const auto& [request, what] : refused) {
    eth::Request copy = request;
    const char* name = what;
    stages.push_back([this, copy, name, kept](std::function<void()> next) {
      mgmt_then(copy, name, eth::kStatusBadRequest, [name, kept](const eth::Reply& reply) {
        if (reply.count != 0 || !reply.items.empty())
          Report::get().fail("%s refused with count %u and %zu items", name, reply.count, reply.items.size());
        *kept = reply;
      }, next);
    });
  }

  // the refusal is kept, so its repeat gets it again without executing anything
  eth::Request last = refused.back().first;
  stages.push_back([this, last, kept](std::function<void()> next) {
    ++mgmt_pending_;
    host_->request_as(kept->session, kept->sequence, last, [this, next](const eth::Reply& reply) {
      --mgmt_pending_;
      if (!reply_ok(reply, "repeat of a refused request", eth::kStatusBadRequest)) {
        aborted_ = true;
        return;
      }
      next();
    });
  });

  // the count of a trace status request is ignored
  stages.push_back([this](std::function<void()> next) {
    mgmt_then({eth::kOpTraceStatus, 0, {}}, "trace status with a count of 0", eth::kStatusDone,
              [](const eth::Reply& reply) {
                if (reply.count != 4 || reply.items.size() != 4)
                  Report::get().fail("trace status with a count of 0 answered with count %u", reply.count);
              }, next);
  });
  stages.push_back([this, base, pattern](std::function<void()> next) {
    mgmt_counts("counters after the refused requests", [base, pattern](const MgmtCounts& counts) {
      expect_rise("ETH_RX_GOOD after nine refused requests, a repeat and a status request", base->good, counts.good,
                  12);
      expect_rise("ETH_RX_DROPPED after refused requests", base->dropped, counts.dropped, 0);
      expect_rise("MGMT_REPEATS after the repeat of a refused request", base->repeats, counts.repeats, 1);
      if (counts.alarm != 0) Report::get().fail("MGMT_ALARM %08x after refused requests", counts.alarm);
      if (counts.scratch != pattern)
        Report::get().fail("SCRATCH %08x after refused writes, expected %08x", counts.scratch, pattern);
      *base = counts;
    }, next);
  });

  // requests shorter than their count are dropped and not kept
  eth::Request read = read_request({kRegScratch, kRegIpAddress});
  stages.push_back([this, read, kept](std::function<void()> next) {
    mgmt_then(read, "read before the short requests", eth::kStatusDone,
              [kept](const eth::Reply& reply) { *kept = reply; }, next);
  });
  stages.push_back([this, read, kept, pattern](std::function<void()> next) {
    std::vector<eth::Request> short_requests = {{eth::kOpWrite, 2, {kRegScratch, ~pattern}},
                                                {eth::kOpRead, 3, {kRegId, kRegScratch}},
                                                {eth::kOpTraceRead, 1, {}}};
    for (const eth::Request& request : short_requests)
      host_->send_shaped(host_->udp_frame(host_->session(), raw_sequence(), request), eth::FrameShape());
    ++mgmt_pending_;
    host_->request_as(kept->session, kept->sequence, read, [this, kept, next](const eth::Reply& reply) {
      --mgmt_pending_;
      if (!reply_ok(reply, "repeat of the read before the short requests")) {
        aborted_ = true;
        return;
      }
      if (reply.items != kept->items) Report::get().fail("the repeat of a read got other items than the kept reply");
      next();
    });
  });
  stages.push_back([this, base, pattern](std::function<void()> next) {
    mgmt_counts("counters after the short requests", [base, pattern](const MgmtCounts& counts) {
      expect_rise("ETH_RX_DROPPED after three short requests", base->dropped, counts.dropped, 3);
      expect_rise("ETH_RX_GOOD after a read, three short requests and a repeat", base->good, counts.good, 6);
      expect_rise("MGMT_REPEATS after the repeat behind the short requests", base->repeats, counts.repeats, 1);
      if ((counts.alarm & 7) != 2)
        Report::get().fail("MGMT_ALARM %08x after short requests, expected bit 1 alone", counts.alarm);
      if (counts.scratch != pattern)
        Report::get().fail("SCRATCH %08x after a short write, expected %08x", counts.scratch, pattern);
    }, next);
  });
  mgmt_sequence(std::move(stages));
}

void Harness::mgmt_address_change() {
  const eth::MacAddress old_mac = host_->config().device_mac;
  const uint32_t old_ip = host_->config().device_ip;
  const eth::MacAddress new_mac{0x02, 0x11, 0x22, 0x33, 0x44, 0x55};
  const uint32_t new_ip = 0xC0A80A4D;
  auto base = std::make_shared<MgmtCounts>();
  auto arp_replies = std::make_shared<uint64_t>(0);
  uint32_t pattern = static_cast<uint32_t>(random_());
  std::vector<Stage> stages;

  auto address_reads = [](const char* what, uint32_t high, uint32_t low, uint32_t ip) {
    std::string name = what;
    return [name, high, low, ip](const eth::Reply& reply) {
      if (reply.items.size() != 3 || reply.items[0] != high || reply.items[1] != low || reply.items[2] != ip)
        Report::get().fail("%s: MAC_ADDR_HI, MAC_ADDR_LO and IP_ADDR do not read %04x %08x %08x", name.c_str(), high,
                           low, ip);
    };
  };
  auto arp = [this](const char* what, uint32_t high, uint32_t low, std::function<void()> next) {
    std::string name = what;
    ++mgmt_pending_;
    host_->arp([this, name, high, low, next](const eth::Reply& reply) {
      --mgmt_pending_;
      if (!reply.ok) {
        Report::get().fail("%s: no ARP reply (%s)", name.c_str(), reply.error.c_str());
        aborted_ = true;
        return;
      }
      if (reply.items.size() != 2 || reply.items[0] != high || reply.items[1] != low)
        Report::get().fail("%s: the ARP reply does not carry %04x%08x", name.c_str(), high, low);
      next();
    });
  };

  stages.push_back([this, pattern](std::function<void()> next) {
    mgmt_then(write_request({{kRegScratch, pattern}}), "SCRATCH before the address change", eth::kStatusDone, {},
              next);
  });

  // the reply to the write still comes from the old addresses, which the host checks
  stages.push_back([this, new_mac, new_ip](std::function<void()> next) {
    mgmt_then(write_request({{kRegMacHigh, 0x0211}, {kRegMacLow, 0x22334455}, {kRegIpAddress, new_ip}}),
              "MAC and IP address write", eth::kStatusDone, [this, new_mac, new_ip](const eth::Reply&) {
                host_->set_device_mac(new_mac);
                host_->set_device_ip(new_ip);
              }, next);
  });
  stages.push_back([arp](std::function<void()> next) { arp("ARP for the new address", 0x0211, 0x22334455, next); });
  stages.push_back([this, address_reads, new_ip](std::function<void()> next) {
    mgmt_then(read_request({kRegMacHigh, kRegMacLow, kRegIpAddress}), "read at the new address", eth::kStatusDone,
              address_reads("read at the new address", 0x0211, 0x22334455, new_ip), next);
  });
  stages.push_back([this, base, arp_replies](std::function<void()> next) {
    mgmt_counts("counters before frames to the old address", [this, base, arp_replies](const MgmtCounts& counts) {
      *base = counts;
      *arp_replies = host_->counters().arp_replies;
    }, next);
  });

  // frames to the old MAC or the old IP address, and ARP for the old IP address, all unanswered
  stages.push_back([this, base, arp_replies, pattern, old_mac, old_ip, new_mac, new_ip](std::function<void()> next) {
    eth::Request write = write_request({{kRegScratch, ~pattern}});
    auto frame_to = [this, &write](const eth::MacAddress& mac, uint32_t ip) {
      host_->set_device_mac(mac);
      host_->set_device_ip(ip);
      std::vector<uint8_t> frame = host_->udp_frame(host_->session(), raw_sequence(), write);
      return frame;
    };
    std::vector<std::vector<uint8_t>> frames = {frame_to(old_mac, old_ip), frame_to(new_mac, old_ip),
                                                frame_to(old_mac, new_ip)};
    host_->set_device_mac(new_mac);
    host_->set_device_ip(new_ip);
    for (const auto& frame : frames) host_->send_shaped(frame, eth::FrameShape());
    host_->send_raw(host_->arp_frame(1, old_ip));
    mgmt_counts("counters after frames to the old address", [this, base, arp_replies, pattern](const MgmtCounts& counts) {
      expect_rise("ETH_RX_GOOD after frames to old addresses", base->good, counts.good, 3);
      expect_rise("ETH_RX_DROPPED after frames to old addresses", base->dropped, counts.dropped, 4);
      if (counts.scratch != pattern)
        Report::get().fail("SCRATCH %08x after writes to old addresses, expected %08x", counts.scratch, pattern);
      if (host_->counters().arp_replies != *arp_replies)
        Report::get().fail("ARP for the old IP address answered");
    }, next);
  });

  // back to the defaults, again answered from the address of the write
  stages.push_back([this, old_mac, old_ip](std::function<void()> next) {
    mgmt_then(write_request({{kRegMacHigh, 0x0200}, {kRegMacLow, 0x4F544E01}, {kRegIpAddress, old_ip}}),
              "address write back to the defaults", eth::kStatusDone, [this, old_mac, old_ip](const eth::Reply&) {
                host_->set_device_mac(old_mac);
                host_->set_device_ip(old_ip);
              }, next);
  });
  stages.push_back([arp](std::function<void()> next) { arp("ARP for the default address", 0x0200, 0x4F544E01, next); });
  stages.push_back([this, address_reads, old_ip](std::function<void()> next) {
    mgmt_then(read_request({kRegMacHigh, kRegMacLow, kRegIpAddress}), "read at the default address",
              eth::kStatusDone, address_reads("read at the default address", 0x0200, 0x4F544E01, old_ip), next);
  });
  mgmt_sequence(std::move(stages));
}

// Every unmapped address reads as zero and ignores writes. Those below 0x500
// cross to the core and the rest must not, which the bridge probe checks.
void Harness::mgmt_unmapped_reads() {
  const std::vector<uint32_t> unmapped = {0x050,      0x07C,      0x35C,      0x37C,      0x005,      0x103,
                                          0x430,      0x4FC,      0x411,      0x500,      0x6A4,      0x7FC,
                                          0x801,      0x80A,      0x838,      0x83C,      0x8FC,      0x904,
                                          0xFFC,      0x00001000, 0x80000004, 0xFFFFF808};
  const std::vector<uint32_t> written = {0x005, 0x050, 0x37C, 0x401, 0x409, 0x4FC, 0x600, 0x801,
                                         0x8FC, 0xA00, 0x00001408, 0x80000004, 0xFFFFF800};
  uint32_t pattern = static_cast<uint32_t>(random_());
  std::vector<Stage> stages;

  stages.push_back([this, pattern](std::function<void()> next) {
    mgmt_then(write_request({{kRegScratch, pattern}, {kRegTraceChanMask, 0xA5A5}}), "SCRATCH and TRACE_CHAN_MASK",
              eth::kStatusDone, {}, next);
  });
  stages.push_back([this, unmapped](std::function<void()> next) {
    mgmt_then(read_request(unmapped), "read of unmapped addresses", eth::kStatusDone, [unmapped](const eth::Reply& reply) {
      if (reply.items.size() != unmapped.size()) {
        Report::get().fail("read of unmapped addresses: %zu items", reply.items.size());
        return;
      }
      for (size_t i = 0; i < unmapped.size(); ++i)
        if (reply.items[i] != 0) Report::get().fail("unmapped address %08x reads %08x", unmapped[i], reply.items[i]);
    }, next);
  });
  stages.push_back([this, written, pattern](std::function<void()> next) {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (uint32_t address : written) writes.push_back({address, ~pattern});
    mgmt_then(write_request(writes), "write of unmapped addresses", eth::kStatusDone, {}, next);
  });

  // the written addresses still read zero, and the registers next to them kept their values
  stages.push_back([this, written, pattern](std::function<void()> next) {
    std::vector<uint32_t> reads = written;
    std::vector<std::pair<uint32_t, uint32_t>> neighbours = {{kRegScratch, pattern},
                                                             {kRegTraceCtrl, 0},
                                                             {kRegTraceChanMask, 0xA5A5},
                                                             {kRegMacHigh, 0x0200},
                                                             {kRegMacLow, 0x4F544E01},
                                                             {kRegIpAddress, 0xC0A80A0A}};
    for (const auto& neighbour : neighbours) reads.push_back(neighbour.first);
    mgmt_then(read_request(reads), "read after writes to unmapped addresses", eth::kStatusDone,
              [written, neighbours](const eth::Reply& reply) {
                if (reply.items.size() != written.size() + neighbours.size()) return;
                for (size_t i = 0; i < written.size(); ++i)
                  if (reply.items[i] != 0)
                    Report::get().fail("unmapped address %08x reads %08x after a write", written[i], reply.items[i]);
                for (size_t i = 0; i < neighbours.size(); ++i)
                  if (reply.items[written.size() + i] != neighbours[i].second)
                    Report::get().fail("register %03x reads %08x after writes to unmapped addresses, expected %08x",
                                       neighbours[i].first, reply.items[written.size() + i], neighbours[i].second);
              }, next);
  });
  stages.push_back([this](std::function<void()> next) {
    mgmt_then(write_request({{kRegTraceChanMask, 0xFFFF}}), "TRACE_CHAN_MASK restored", eth::kStatusDone, {}, next);
  });
  mgmt_sequence(std::move(stages));
}

// core reset with a request at the bridge

// The core reset from DOMAIN_RESET ends before the engine can present the
// next request, so core_clk is held low for core_hold_ once the reset has
// asserted. The reset is released on core_clk alone, so it lasts until the
// clock runs again, and the request level then crosses while the core is
// still in reset.
void Harness::stall_core_in_reset() {
  if (core_hold_ == 0 || core_rst_n_ || !dut_->por_n || !probe_seen_) return;
  Report::get().note("core_clk held low for %.2f us in the core reset", static_cast<double>(core_hold_) / 1e9);
  core_.shift += core_hold_;
  core_.next = core_.rising(core_.cycle);
  core_hold_ = 0;
}

// A held access is taken in the first cycle after the core reset, so its
// acknowledge follows the release by exactly the slave's latency.
void Harness::held_access_acked(uint32_t addr, uint64_t ack) {
  held_pending_ = false;
  bool trace = ((addr >> 10) & 3) == 1;
  bool history = addr >= 0x320 && addr < 0x400;
  uint64_t latency = trace ? kTraceAckLatency : kCoreRegsAckLatency;
  uint64_t most = history ? kHistoryAckLatency[1] : latency;
  if (history) latency = kHistoryAckLatency[0];
  uint64_t after = ack - held_release_;
  Report::get().note("register access held over the core reset acknowledged %llu cycles after the reset ended",
                     static_cast<unsigned long long>(after));
  if (after < latency || after > most)
    Report::get().fail("%s access %03x held over the core reset acknowledged %llu cycles after the reset ended, "
                       "not taken in the first cycle (latency %llu to %llu)",
                       trace ? "trace_ctrl" : history ? "chan_history" : "core_regs", addr,
                       static_cast<unsigned long long>(after), static_cast<unsigned long long>(latency),
                       static_cast<unsigned long long>(most));
  else
    ++held_taken_;
}

// trace

uint32_t Harness::sdram_index(uint32_t word) const {
  return sdram::word_index((word >> 9) & 3, (word >> 11) & 0x1FFF, word & 0x1FF);
}

void Harness::trace_start(const std::vector<std::string>& args) {
  trace_raw_ = args[0] == "raw";
  trace_port_ = trace_raw_ ? parse_list(args[1], otn::kPorts).front() : 0;
  std::vector<std::pair<uint32_t, uint32_t>> writes = {
      {kRegTraceCtrl, (trace_raw_ ? 1u : 0u) | static_cast<uint32_t>(trace_port_) << 4}};
  for (size_t i = trace_raw_ ? 2 : 1; i + 1 < args.size(); i += 2)
    if (args[i] == "post") {
      trace_post_ = static_cast<uint32_t>(std::stoul(args[i + 1], nullptr, 0));
      writes.push_back({kRegTracePostCount, trace_post_});
    } else if (args[i] == "mask") {
      trace_mask_ = static_cast<uint16_t>(std::stoul(args[i + 1], nullptr, 0));
      slips_.set_trace_mask(trace_mask_);
      writes.push_back({kRegTraceChanMask, trace_mask_});
    }
  if (!trace_raw_) writes.push_back({kRegTraceLost, 0});
  mgmt_write(writes, "trace setup");
  if (trace_raw_) raw_log_.start(trace_port_, line_[static_cast<size_t>(trace_port_)].edge);
  else trace_expect_.start();
  rx_gaps_.clear();
  trace_trigger_cycle_ = 0;
  trace_stop_cycle_ = 0;
  trace_started_ = true;
  trace_stopped_ = false;
  trace_command(kTraceStart, "trace start");
}

void Harness::trace_command(uint32_t command, const char* what) {
  eth::Request request = write_request({{kRegTraceCmd, command}});
  auto access = std::make_shared<Access>();
  access->write = true;
  access->addr = kRegTraceCmd;
  access->data = command;
  access->done = [this, command](uint32_t, uint64_t, uint64_t ack) {
    if (command & kTraceStart) {
      frame_at_start_ = frame_count_;
      trace_start_cycle_ = ack;
      trace_start_time_ = now_;
      stats_at_start_ = sdram_model_->stats();
      trace_start_edge_ = line_[static_cast<size_t>(trace_port_)].edge;
    }
    if (command & kTraceTrigger) {
      trace_trigger_cycle_ = ack;
      trace_trigger_edge_ = line_[static_cast<size_t>(trace_port_)].edge;
    }
    if (command & kTraceStop) trace_stop_cycle_ = ack;
  };
  expect_access(access);
  ++step_pending_;
  ++mgmt_pending_;
  std::string name = what;
  host_->request(request, [this, name](const eth::Reply& reply) {
    reply_ok(reply, name.c_str());
    --step_pending_;
    --mgmt_pending_;
  });
}

// trace reads of up to 256 words, one after the other. A read that crosses the
// buffer end continues at word 0 in the store itself.
void Harness::trace_unload(uint32_t first, uint32_t count,
                           std::function<void(uint32_t, const std::vector<uint32_t>&)> chunk,
                           std::function<void()> finished) {
  if (count == 0) {
    if (finished) finished();
    return;
  }
  uint32_t address = first % kTraceWords;
  uint32_t words = std::min(count, kTraceChunk);
  ++step_pending_;
  ++mgmt_pending_;
  host_->trace_read(address, words, [this, address, words, count, chunk, finished](const eth::Reply& reply) {
    --step_pending_;
    --mgmt_pending_;
    if (!reply_ok(reply, "trace read")) {
      aborted_ = true;
      return;
    }
    if (reply.items.size() != words) {
      Report::get().fail("trace read of %u words at %06x returned %zu", words, address, reply.items.size());
      aborted_ = true;
      return;
    }
    chunk(address, reply.items);
    trace_unload(address + words, count - words, chunk, finished);
  });
}

void Harness::trace_check_events() {
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status", [this](const eth::Reply& reply) {
    if (reply.items.size() != 4) {
      Report::get().fail("trace status reply with %zu items", reply.items.size());
      return;
    }
    std::copy(reply.items.begin(), reply.items.end(), trace_status_);
    uint32_t status = trace_status_[0];
    if (!(status & kStatusStopped) || (status & kStatusRunning))
      Report::get().fail("TRACE_STATUS %08x at the event check, expected stopped", status);
    if (status & kStatusWrapped) Report::get().fail("TRACE_STATUS %08x shows a wrap in the event check", status);
    uint32_t stop = trace_status_[1];
    if (stop % 4 != 0) Report::get().fail("TRACE_STOP_ADDR %06x is not on a record boundary", stop);
    Report::get().note("event trace: %u words, status %08x", stop, status);
    mgmt_read({kRegTraceLost}, "TRACE_LOST", [this, status, stop](const eth::Reply& lost_reply) {
      uint32_t lost = lost_reply.items[0];
      auto words = std::make_shared<std::vector<uint32_t>>();
      trace_unload(0, stop,
                   [words](uint32_t, const std::vector<uint32_t>& items) { words->insert(words->end(), items.begin(), items.end()); },
                   [this, words, status, lost]() {
                     trace_expect_.stop();
                     TraceMissing missing;
                     trace_records_ += trace_expect_.compare(*words, trace_stop_cycle_, 0xFFFF, &missing);
                     if (words->empty()) Report::get().fail("event trace is empty");
                     check_lost(status, lost, missing);
                   });
    });
  });
}

// An event capture ended by a core reset. The store writes the records in the
// order that the arbiter sent them, so those that the reset took from the
// event FIFO and the slots are the last ones sent, and every record older than
// the newest one written by more than a slot's wait must be in the trace.
void Harness::trace_check_core_reset() {
  if (!capture_at_reset_) {
    Report::get().fail("trace_check core_reset: no event capture ran at the last core reset");
    return;
  }
  capture_at_reset_ = false;
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status after a core reset", [this](const eth::Reply& reply) {
    if (reply.items.size() != 4) {
      Report::get().fail("trace status reply with %zu items", reply.items.size());
      return;
    }
    uint32_t status = reply.items[0];
    uint32_t stop = reply.items[1];
    uint32_t written = reply.items[3];
    uint64_t landed = capture_words();
    uint64_t masked = sdram_model_->stats().words_masked - stats_at_start_.words_masked;
    Report::get().note("capture cut by the core reset at cycle %llu: TRACE_STATUS %08x, TRACE_STOP_ADDR %06x, "
                       "TRACE_WRITTEN %u, %llu words reached the SDRAM, %llu masked",
                       static_cast<unsigned long long>(core_reset_cycle_), status, stop, written,
                       static_cast<unsigned long long>(landed), static_cast<unsigned long long>(masked));
    if ((status & 0xFBF) != (kStatusStopped | kStatusSdramReady))
      Report::get().fail("TRACE_STATUS %08x after the core reset, expected the capture stopped without a trigger, "
                         "wrap, overflow or gap", status);
    if (stop % 4 != 0) Report::get().fail("TRACE_STOP_ADDR %06x is not on a record boundary", stop);
    if (written != stop) Report::get().fail("TRACE_WRITTEN %u with TRACE_STOP_ADDR %06x and no wrap", written, stop);
    // the first words of a record that the reset cut can lie above the stop
    if (landed < stop || landed > stop + 3)
      Report::get().fail("the SDRAM received %llu words since the start, TRACE_STOP_ADDR is %06x",
                         static_cast<unsigned long long>(landed), stop);

    auto words = std::make_shared<std::vector<uint32_t>>();
    trace_unload(0, stop,
                 [this, words](uint32_t address, const std::vector<uint32_t>& items) {
                   for (size_t k = 0; k < items.size(); ++k) {
                     uint32_t index = sdram_index(address + static_cast<uint32_t>(k));
                     if (!sdram_model_->written(index) || sdram_model_->peek(index) != items[k])
                       Report::get().fail("trace word %06zx reads %08x, the SDRAM holds %08x%s",
                                          address + k, items[k], sdram_model_->peek(index),
                                          sdram_model_->written(index) ? "" : " and was never written");
                   }
                   words->insert(words->end(), items.begin(), items.end());
                 },
                 [this, words, stop]() { check_core_reset_records(stop, *words); });
  });
}

void Harness::check_core_reset_records(uint32_t stop, const std::vector<uint32_t>& words) {
  uint64_t foreign = 0;
  size_t first_foreign = 0;
  for (size_t i = 0; i + 3 < words.size(); i += 4) {
    uint32_t kind = words[i] >> 28;
    if ((kind < 1 || kind > 3) && foreign++ == 0) first_foreign = i;
  }
  if (foreign != 0)
    Report::get().note("%llu of %zu records below TRACE_STOP_ADDR %06x have a kind outside 1 to 3, the first at word "
                       "%06zx", static_cast<unsigned long long>(foreign), words.size() / 4, stop, first_foreign);

  // frame counts between the start command and the reset
  uint64_t outside = 0;
  for (size_t i = 0; i + 3 < words.size(); i += 4) {
    uint32_t kind = words[i] >> 28;
    if (kind < 1 || kind > 3) continue;
    size_t port = static_cast<size_t>((words[i] >> 26) & 3);
    uint32_t frame = words[i] & 0xFFFFFF;
    uint32_t low = frame_at_start_[port] & 0xFFFFFF;
    uint32_t high = frame_at_reset_[port] & 0xFFFFFF;
    if (frame >= low && frame <= high) continue;
    if (++outside <= 5)
      Report::get().fail("trace record %zu gives ODU2 frame %u of port %zu, which counted %u to %u during the capture",
                         i / 4, frame, port, low, high);
  }

  TraceMissing missing;
  uint64_t matched = trace_expect_.compare(words, core_reset_cycle_, trace_mask_, &missing, true);
  trace_records_ += matched;
  uint64_t early = 0;
  uint64_t first = 0;
  // events just after the start command may come before the capture began
  for (uint64_t cycle : missing.cycles)
    if (cycle >= trace_start_cycle_ + kRecordWait && cycle + kRecordWait < missing.newest && early++ == 0)
      first = cycle;
  if (early != 0)
    Report::get().fail("%llu records seen by the harness are missing from the trace and more than %llu cycles older "
                       "than the newest record written (cycle %llu), the first from cycle %llu",
                       static_cast<unsigned long long>(early), static_cast<unsigned long long>(kRecordWait),
                       static_cast<unsigned long long>(missing.newest), static_cast<unsigned long long>(first));
  Report::get().note("%u words, %llu records matched, the newest from %llu cycles before the reset, %zu records "
                     "that the harness saw up to 64 cycles after the reset missing", stop,
                     static_cast<unsigned long long>(matched),
                     static_cast<unsigned long long>(core_reset_cycle_ - std::min(core_reset_cycle_, missing.newest)),
                     missing.cycles.size());
  ++core_reset_captures_;
}

// Every event of the capture gives a record or a count in TRACE_LOST, except
// those still in their slots when the capture ends, which are at most 254
// cycles old then. Bit 6 of TRACE_STATUS is set by a lost record and cleared
// by the start, and TRACE_LOST was cleared before it.
void Harness::check_lost(uint32_t status, uint32_t lost, const TraceMissing& missing) {
  trace_lost_ += lost;
  Report::get().note("TRACE_LOST %u, status %08x; records missing from the trace: %llu older than 256 cycles before "
                     "the stop, %llu younger", lost, status, static_cast<unsigned long long>(missing.before_stop),
                     static_cast<unsigned long long>(missing.at_stop));
  if (lost < missing.before_stop || lost > missing.before_stop + missing.at_stop)
    Report::get().fail("TRACE_LOST %u, but %llu records seen by the harness are missing from the trace and %llu more "
                       "may have waited in their slots at the stop", lost,
                       static_cast<unsigned long long>(missing.before_stop),
                       static_cast<unsigned long long>(missing.at_stop));
  if (((status & kStatusLost) != 0) != (lost != 0))
    Report::get().fail("TRACE_STATUS %08x %s bit 6 with TRACE_LOST at %u", status,
                       (status & kStatusLost) ? "sets" : "clears", lost);
}

void Harness::trace_check_raw() {
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status", [this](const eth::Reply& reply) {
    if (reply.items.size() != 4) {
      Report::get().fail("trace status reply with %zu items", reply.items.size());
      return;
    }
    std::copy(reply.items.begin(), reply.items.end(), trace_status_);
    raw_log_.stop();
    uint32_t status = trace_status_[0];
    uint32_t stop = trace_status_[1] % kTraceWords;
    uint32_t trigger = trace_status_[2] % kTraceWords;
    uint32_t written = trace_status_[3];
    bool wrapped = (status & kStatusWrapped) != 0;
    Report::get().note("raw trace: status %08x, stop %06x, trigger %06x, written %u", status, trace_status_[1],
                       trace_status_[2], written);
    if (trace_status_[1] >= kTraceWords || trace_status_[2] >= kTraceWords)
      Report::get().fail("TRACE_STOP_ADDR %06x or TRACE_TRIG_ADDR %06x outside the %u-word buffer", trace_status_[1],
                         trace_status_[2], kTraceWords);
    if (!(status & kStatusStopped) || (status & kStatusRunning))
      Report::get().fail("TRACE_STATUS %08x at the raw check, expected stopped", status);
    if (status & kStatusOverflow) Report::get().fail("TRACE_STATUS %08x: the capture FIFO overflowed", status);

    // Rates over the capture. The usable rate takes out the refresh and the
    // row changes of the controller's own pattern, each row change costing
    // tRP, tRCD and the write recovery.
    if (trace_stopped_time_ > trace_start_time_) {
      const sdram::SdramStats& now = sdram_model_->stats();
      const sdram::SdramTiming& timing = sdram_model_->timing();
      double seconds = static_cast<double>(trace_stopped_time_ - trace_start_time_) / kFemto;
      double cycles = static_cast<double>(now.cycles - stats_at_start_.cycles);
      double refreshes = static_cast<double>(now.refreshes - stats_at_start_.refreshes);
      double activates = static_cast<double>(now.activates - stats_at_start_.activates);
      double overhead = refreshes * (timing.rfc + timing.rp) + activates * (timing.rcd + timing.rp + timing.dpl);
      Report::get().note("capture of %.6f s: %u words written, %.4f Gb/s, SDRAM %.0f cycles, %.0f refreshes, %.0f "
                         "activates, usable %.3f Gb/s", seconds, written, 32.0 * written / seconds / 1e9, cycles,
                         refreshes, activates, 32.0 * kSdramClockHz * (cycles - overhead) / cycles / 1e9);
    }

    // back door, the whole image from the oldest word
    uint32_t oldest = wrapped ? stop : 0;
    uint32_t count = wrapped ? kTraceWords : stop;
    if (!wrapped && written != stop) Report::get().fail("TRACE_WRITTEN %u with the stop at %06x and no wrap", written, stop);
    if (wrapped && (written < kTraceWords || written % kTraceWords != stop))
      Report::get().fail("TRACE_WRITTEN %u with the stop at %06x and a wrap of a %u-word buffer", written, stop,
                         kTraceWords);
    if (wrapped) ++trace_wraps_;
    auto image = std::make_shared<std::vector<uint32_t>>(count);
    uint64_t unwritten = 0;
    for (uint32_t k = 0; k < count; ++k) {
      uint32_t index = sdram_index((oldest + k) % kTraceWords);
      unwritten += !sdram_model_->written(index);
      (*image)[k] = sdram_model_->peek(index);
    }
    if (unwritten) Report::get().fail("%llu words of the raw image were never written", static_cast<unsigned long long>(unwritten));
    int64_t place = raw_log_.locate(*image);
    if (place < 0) {
      Report::get().fail("the first words of the raw image (%08x %08x) are nowhere in the line data of port %d",
                         count ? (*image)[0] : 0, count > 1 ? (*image)[1] : 0, raw_log_.port());
      return;
    }
    // no word taken before the start command can lead the capture
    if (!wrapped && trace_start_edge_ != 0 && raw_log_.first_edge() + static_cast<uint64_t>(place) < trace_start_edge_)
      Report::get().fail("raw image starts at line edge %llu, before the start command took effect at %llu",
                         static_cast<unsigned long long>(raw_log_.first_edge() + static_cast<uint64_t>(place)),
                         static_cast<unsigned long long>(trace_start_edge_));
    std::string error;
    uint64_t mismatches = raw_log_.compare(*image, place, &error);
    trace_words_checked_ += count - mismatches;
    raw_image_first_edge_ = raw_log_.first_edge() + static_cast<uint64_t>(place);
    raw_image_end_edge_ = raw_image_first_edge_ + 4 * static_cast<uint64_t>(count);
    Report::get().note("raw image of %u words found at line edge %llu of port %d, %llu words differ", count,
                       static_cast<unsigned long long>(raw_log_.first_edge() + static_cast<uint64_t>(place)),
                       raw_log_.port(), static_cast<unsigned long long>(mismatches));
    if (mismatches) Report::get().fail("raw image: %llu of %u words differ from the line data, first: %s",
                                       static_cast<unsigned long long>(mismatches), count, error.c_str());

    // The trigger word against the line when the TRACE_CMD write took effect.
    // The edge is taken in the cycle after the acknowledge, two core cycles and
    // so two raw words after the effect.
    if (trace_trigger_cycle_ != 0) {
      if (!(status & 0x2)) Report::get().fail("TRACE_STATUS %08x without the triggered bit", status);
      uint32_t offset = (trigger - oldest) % kTraceWords;
      int64_t edge = static_cast<int64_t>(raw_log_.first_edge()) + place + 4 * static_cast<int64_t>(offset);
      int64_t lag = (static_cast<int64_t>(trace_trigger_edge_) - edge) / 4 + kTriggerEffectWords;
      Report::get().note("trigger word %06x was on the line %lld words before the trigger command took effect", trigger,
                         static_cast<long long>(lag));
      if (lag < kTriggerLagMin || lag > kTriggerLagMax)
        Report::get().fail("trigger word %06x was on the line %lld words before the trigger command took effect, "
                           "outside %lld to %lld", trigger, static_cast<long long>(lag),
                           static_cast<long long>(kTriggerLagMin), static_cast<long long>(kTriggerLagMax));
      uint32_t after = (stop - trigger) % kTraceWords;
      if (after + 1 < trace_post_ || after > trace_post_ + 1)
        Report::get().fail("%u words written after the trigger, TRACE_POST_COUNT %u", after, trace_post_);
    }

    // front door, regions at the start, the trigger, the wrap and the end
    std::vector<std::pair<uint32_t, uint32_t>> regions = {{0, std::min<uint32_t>(count, 512)}};
    if (trace_trigger_cycle_ != 0) {
      uint32_t offset = (trigger - oldest) % kTraceWords;
      uint32_t from = offset > 256 ? offset - 256 : 0;
      regions.push_back({from, std::min<uint32_t>(count - from, 512)});
    }
    if (wrapped) {
      uint32_t offset = kTraceWords - oldest;
      uint32_t from = offset > 384 ? offset - 384 : 0;
      regions.push_back({from, std::min<uint32_t>(count - from, 512)});
    }
    if (count > 512) regions.push_back({count - 512, 512});
    for (const auto& region : regions) {
      trace_unload(oldest + region.first, region.second,
                   [this, image, oldest](uint32_t address, const std::vector<uint32_t>& items) {
                     for (size_t k = 0; k < items.size(); ++k) {
                       uint32_t index = (address + static_cast<uint32_t>(k) - oldest) % kTraceWords;
                       if (index < image->size() && items[k] != (*image)[index]) {
                         Report::get().fail("trace read of word %06zx gives %08x, the SDRAM holds %08x",
                                            (address + k) % kTraceWords, items[k], (*image)[index]);
                         break;
                       }
                     }
                     trace_words_checked_ += items.size();
                   },
                   nullptr);
    }
  });
}

// a trace read while capture runs is refused and leaves the capture alone
void Harness::trace_busy() {
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status before a refused read", [this](const eth::Reply& reply) {
    if (reply.items.size() == 4) {
      if (!(reply.items[0] & kStatusRunning)) Report::get().fail("TRACE_STATUS %08x, capture not running", reply.items[0]);
      capture_written_ = reply.items[3];
    }
  });
  // TRACE_WRITTEN moves in whole SDRAM commands, so it is read again 50 us later
  mgmt_send({eth::kOpTraceRead, 16, {0}}, "trace read while capture runs", [this](const eth::Reply& reply) {
    if (!reply.items.empty()) Report::get().fail("refused trace read carries %zu items", reply.items.size());
    ++step_pending_;
    at(now_ + to_fs(50e-6), [this]() {
      --step_pending_;
      mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status after a refused read", [this](const eth::Reply& status) {
        if (status.items.size() != 4) return;
        if (!(status.items[0] & kStatusRunning))
          Report::get().fail("TRACE_STATUS %08x after a refused trace read, capture not running", status.items[0]);
        if (status.items[3] <= capture_written_)
          Report::get().fail("TRACE_WRITTEN stayed at %u for 50 us after a refused trace read", status.items[3]);
      });
    });
  }, eth::kStatusBusy);
}

// The read held over an sdram reset reaches the store either before the
// controller is initialized again, and is refused, or after it, and then
// returns the start of the kept capture.
void Harness::first_read_done(const eth::Reply& reply) {
  const char* what = "trace read in the first cycle after the sdram reset";
  if (!reply.ok) {
    Report::get().fail("%s: no valid reply (%s)", what, reply.error.c_str());
    return;
  }
  if (reply.attempts != 1) Report::get().fail("%s needed %u copies", what, reply.attempts);
  if (trace_request_first_ < 0) {
    Report::get().fail("the trace read never reached the sdram_clk domain");
    return;
  }
  int64_t arrival = trace_request_first_;
  int64_t ready = sdram_mode_cycle_ != 0 ? static_cast<int64_t>(sdram_mode_cycle_ - sdram_release_cycle_) : -1;
  Report::get().note("trace read reached the sdram_clk domain %lld cycles after its reset ended, mode register loaded "
                     "after %lld, reply status %u", static_cast<long long>(arrival), static_cast<long long>(ready),
                     reply.status);

  if (reply.status == eth::kStatusBusy) {
    if (!reply.items.empty()) Report::get().fail("%s: busy reply carries %zu items", what, reply.items.size());
    else if (ready >= 0 && arrival > ready + 2)
      Report::get().fail("%s refused as busy %lld cycles after the reset ended, the mode register was loaded after "
                         "%lld", what, static_cast<long long>(arrival), static_cast<long long>(ready));
    else
      ++reg_first_cycle_;
    return;
  }
  if (reply.status != eth::kStatusDone) {
    Report::get().fail("%s: reply status %u, expected busy or done", what, reply.status);
    return;
  }
  if (ready < 0 || arrival + 2 < ready) {
    Report::get().fail("%s served %lld cycles after the reset ended, before the SDRAM was initialized again", what,
                       static_cast<long long>(arrival));
    return;
  }
  if (reply.items.size() != kFirstReadWords) {
    Report::get().fail("%s returned %zu words, expected %u", what, reply.items.size(), kFirstReadWords);
    return;
  }

  for (uint32_t k = 0; k < kFirstReadWords; ++k) {
    uint32_t held = sdram_model_->peek(sdram_index(k));
    if (reply.items[k] != held) {
      Report::get().fail("%s: word %06x is %08x, the SDRAM holds %08x", what, k, reply.items[k], held);
      return;
    }
  }
  if (trace_raw_) {
    std::vector<uint32_t> words(reply.items.begin(), reply.items.end());
    first_read_place_ = raw_log_.locate(words);
    std::string error;
    if (first_read_place_ < 0) {
      Report::get().fail("%s: the words (%08x %08x) are nowhere in the line data of port %d", what, words[0], words[1],
                         raw_log_.port());
      return;
    }
    if (raw_log_.compare(words, first_read_place_, &error) != 0) {
      Report::get().fail("%s: %s", what, error.c_str());
      return;
    }
  }
  trace_words_checked_ += kFirstReadWords;
  ++reg_first_cycle_;
}

// An sdram reset keeps the capture record and the SDRAM contents. A capture
// that ran is stopped, and TRACE_WRITTEN may exceed the words that reached the
// SDRAM by one command, which the reset can cut short.
void Harness::trace_check_kept() {
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status after the sdram reset", [this](const eth::Reply& reply) {
    if (reply.items.size() != 4) {
      Report::get().fail("trace status reply with %zu items", reply.items.size());
      return;
    }
    uint32_t status = reply.items[0];
    uint32_t stop = reply.items[1];
    uint32_t written = reply.items[3];
    uint64_t landed = capture_words();
    int64_t ready = sdram_mode_cycle_ != 0 ? static_cast<int64_t>(sdram_mode_cycle_ - sdram_release_cycle_) : -1;
    Report::get().note("kept capture: status %08x, stop %06x, written %u, %llu words in the SDRAM, %s", status, stop,
                       written, static_cast<unsigned long long>(landed), kept_running_ ? "running at the reset" :
                       "stopped before the reset");

    if (ready < 0)
      Report::get().fail("SDRAM mode register not loaded in the %llu cycles since the sdram reset ended, expected "
                         "after at most %lld", static_cast<unsigned long long>(sdram_cycle_ - sdram_release_cycle_),
                         static_cast<long long>(kWarmModeCycles));
    else if (ready > kWarmModeCycles)
      Report::get().fail("SDRAM mode register loaded %lld cycles after the sdram reset ended, at most %lld without "
                         "the power-up wait", static_cast<long long>(ready), static_cast<long long>(kWarmModeCycles));
    if ((status & kStatusRunning) || !(status & kStatusStopped) || !(status & kStatusSdramReady))
      Report::get().fail("TRACE_STATUS %08x after the sdram reset, expected the capture stopped and the SDRAM ready",
                         status);
    uint64_t slack = kept_running_ ? kTraceChunk : 0;
    if (written < landed || written - landed > slack)
      Report::get().fail("TRACE_WRITTEN %u after the sdram reset, %llu words of the capture reached the SDRAM and at "
                         "most %llu more may be counted", written, static_cast<unsigned long long>(landed),
                         static_cast<unsigned long long>(slack));
    if (stop != written % kTraceWords)
      Report::get().fail("TRACE_STOP_ADDR %06x after the sdram reset with TRACE_WRITTEN %u", stop, written);
    if (((status & kStatusWrapped) != 0) != (written >= kTraceWords))
      Report::get().fail("TRACE_STATUS %08x after the sdram reset with TRACE_WRITTEN %u in a %u-word buffer", status,
                         written, kTraceWords);

    // only the words that reached the SDRAM are read, the newest ones after a wrap
    uint64_t newest = landed >= kTraceWords ? landed % kTraceWords : landed;
    uint32_t count = static_cast<uint32_t>(std::min<uint64_t>(newest, kKeptReadLimit));
    if (count == 0) {
      Report::get().fail("no word of the kept capture is left to read after the sdram reset");
      return;
    }
    auto image = std::make_shared<std::vector<uint32_t>>();
    trace_unload(0, count,
                 [this, image](uint32_t address, const std::vector<uint32_t>& items) {
                   for (size_t k = 0; k < items.size(); ++k) {
                     uint32_t word = (address + static_cast<uint32_t>(k)) % kTraceWords;
                     uint32_t held = sdram_model_->peek(sdram_index(word));
                     if (items[k] != held) {
                       Report::get().fail("trace read after the sdram reset gives %08x at word %06x, the SDRAM "
                                          "holds %08x", items[k], word, held);
                       break;
                     }
                   }
                   image->insert(image->end(), items.begin(), items.end());
                 },
                 [this, image]() {
                   if (!trace_raw_) return;
                   int64_t place = raw_log_.locate(*image);
                   if (place < 0) {
                     Report::get().fail("the kept image (%08x %08x) is nowhere in the line data of port %d",
                                        (*image)[0], (*image)[1], raw_log_.port());
                     return;
                   }
                   uint64_t edge = raw_log_.first_edge() + static_cast<uint64_t>(place);
                   if (first_read_place_ >= 0 && place != first_read_place_)
                     Report::get().fail("the kept image starts at line edge %llu, the first trace read after the "
                                        "reset at %llu", static_cast<unsigned long long>(edge),
                                        static_cast<unsigned long long>(raw_log_.first_edge() +
                                                                        static_cast<uint64_t>(first_read_place_)));
                   std::string error;
                   uint64_t mismatches = raw_log_.compare(*image, place, &error);
                   trace_words_checked_ += image->size() - mismatches;
                   Report::get().note("kept image of %zu words found at line edge %llu of port %d, %llu words differ",
                                      image->size(), static_cast<unsigned long long>(edge), raw_log_.port(),
                                      static_cast<unsigned long long>(mismatches));
                   if (mismatches)
                     Report::get().fail("kept image: %llu of %zu words differ from the line data, first: %s",
                                        static_cast<unsigned long long>(mismatches), image->size(), error.c_str());
                 });
  });
}

// trace and sdram error paths

void Harness::trace_status_step(const std::vector<std::string>& flags, int line) {
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status", [flags, line](const eth::Reply& reply) {
    if (reply.items.size() != 4) {
      Report::get().fail("trace_status (line %d): reply with %zu items", line, reply.items.size());
      return;
    }
    uint32_t status = reply.items[0];
    Report::get().note("trace_status (line %d): TRACE_STATUS %08x, stop %06x, trigger %06x, written %u", line, status,
                       reply.items[1], reply.items[2], reply.items[3]);
    for (const std::string& flag : flags) {
      bool want = flag[0] != '-';
      std::string name = want ? flag : flag.substr(1);
      int bit = 0;
      while (bit < 8 && name != kStatusNames[bit]) ++bit;
      if ((((status >> bit) & 1) != 0) != want)
        Report::get().fail("trace_status (line %d): TRACE_STATUS %08x has bit %d (%s) %s", line, status, bit,
                           name.c_str(), want ? "clear" : "set");
    }
  });
}

// start and stop in one write: nothing is written, and the stopped capture can be read
void Harness::trace_start_stop() {
  uint64_t before = sdram_model_->stats().words_written;
  trace_started_ = true;
  trace_stopped_ = true;
  mgmt_write({{kRegTraceCmd, kTraceStart | kTraceStop}}, "start and stop in one write", [this, before](const eth::Reply&) {
    ++step_pending_;
    at(now_ + to_fs(20e-6), [this, before]() {
      --step_pending_;
      mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status after a start and stop", [this, before](const eth::Reply& reply) {
        if (reply.items.size() != 4) {
          Report::get().fail("trace status reply with %zu items", reply.items.size());
          return;
        }
        uint32_t status = reply.items[0];
        Report::get().note("start and stop in one write: status %08x, stop %06x, written %u", status, reply.items[1],
                           reply.items[3]);
        if (!(status & kStatusStopped) || (status & (kStatusRunning | kStatusTriggered | kStatusWrapped)))
          Report::get().fail("TRACE_STATUS %08x after a start and stop in one write, expected stopped and neither "
                             "running, triggered nor wrapped", status);
        if (reply.items[1] != 0 || reply.items[3] != 0)
          Report::get().fail("TRACE_STOP_ADDR %06x and TRACE_WRITTEN %u after a start and stop in one write, expected "
                             "0 and 0", reply.items[1], reply.items[3]);
        uint64_t landed = sdram_model_->stats().words_written - before;
        if (landed != 0)
          Report::get().fail("a start and stop in one write put %llu words into the SDRAM",
                             static_cast<unsigned long long>(landed));
      });
      mgmt_send({eth::kOpTraceRead, static_cast<uint16_t>(kFirstReadWords), {0}}, "trace read after a start and stop",
                [this](const eth::Reply& reply) {
                  if (reply.items.size() != kFirstReadWords) {
                    Report::get().fail("trace read after a start and stop returned %zu words", reply.items.size());
                    return;
                  }
                  for (uint32_t k = 0; k < kFirstReadWords; ++k) {
                    uint32_t held = sdram_model_->peek(sdram_index(k));
                    if (reply.items[k] != held) {
                      Report::get().fail("trace read after a start and stop gives %08x at word %06x, the SDRAM holds "
                                         "%08x", reply.items[k], k, held);
                      return;
                    }
                  }
                  trace_words_checked_ += kFirstReadWords;
                });
    });
  });
}

// A raw image across line-receive resets of its port is a run of line data
// for each stretch without a reset, and a gap may hold zero words of a
// command that the reset emptied. The first run ends at TRACE_GAP_ADDR, and
// each later run begins with the first line-receive cycle after its reset.
void Harness::trace_check_gaps() {
  std::vector<uint32_t> addresses = {kRegTraceStatus, kRegTraceStatus + 4, kRegTraceStatus + 8, kRegTraceWritten,
                                     kRegTraceGapAddr, kRegSdramStatus};
  mgmt_read(addresses, "trace status and gap address", [this](const eth::Reply& reply) {
    raw_log_.stop();
    uint32_t status = reply.items[0];
    uint32_t stop = reply.items[1];
    uint32_t written = reply.items[3];
    uint32_t gap = reply.items[4];
    Report::get().note("raw trace with gaps: status %08x, stop %06x, written %u, gap %06x, SDRAM_STATUS %08x", status,
                       stop, written, gap, reply.items[5]);
    if (!(status & kStatusStopped) || (status & kStatusRunning))
      Report::get().fail("TRACE_STATUS %08x at the gap check, expected stopped", status);
    if (!(status & kStatusGap))
      Report::get().fail("TRACE_STATUS %08x without the gap bit after a line-receive reset of the captured port",
                         status);
    if (status & kStatusOverflow) Report::get().fail("TRACE_STATUS %08x: the capture FIFO overflowed", status);
    if (!(reply.items[5] & 1)) Report::get().fail("SDRAM_STATUS %08x, expected the SDRAM initialized", reply.items[5]);
    if (written != stop) Report::get().fail("TRACE_WRITTEN %u with the stop at %06x", written, stop);
    if ((status & kStatusWrapped) || stop == 0 || stop >= kTraceWords) {
      Report::get().fail("the gap check needs a capture that neither wrapped nor stayed empty, status %08x, stop %06x",
                         status, stop);
      return;
    }

    auto image = std::make_shared<std::vector<uint32_t>>(stop);
    uint64_t unwritten = 0;
    for (uint32_t k = 0; k < stop; ++k) {
      uint32_t index = sdram_index(k);
      unwritten += !sdram_model_->written(index);
      (*image)[k] = sdram_model_->peek(index);
    }
    if (unwritten)
      Report::get().fail("%llu words of the raw image were never written", static_cast<unsigned long long>(unwritten));

    for (const RxGap& reset : rx_gaps_)
      Report::get().note("line-receive reset of port %d from sample %lld to %lld", raw_log_.port(),
                         static_cast<long long>(reset.asserted), static_cast<long long>(reset.released));
    struct Run {
      size_t first;
      size_t length;
      int64_t place;
    };
    std::vector<Run> runs;
    std::vector<std::pair<size_t, size_t>> breaks;  // first word and zero words of each gap
    size_t k = 0;
    int64_t from = 0;
    while (k < image->size()) {
      int64_t place = raw_log_.locate_from(*image, k, from);
      size_t length = 0;
      if (place < 0) {
        // line data with zero words between them, which a gap must not give
        std::vector<uint32_t> data;
        for (size_t j = k; j < image->size() && data.size() < 8; ++j)
          if ((*image)[j] != 0) data.push_back((*image)[j]);
        place = raw_log_.locate_from(data, 0, from);
        if (place < 0) {
          Report::get().fail("raw image words from %06zx (%08x %08x) are nowhere in the line data of port %d after "
                             "sample %lld", k, (*image)[k], k + 1 < image->size() ? (*image)[k + 1] : 0,
                             raw_log_.port(), static_cast<long long>(from));
          return;
        }
        size_t taken = 0;
        size_t zeros = 0;
        size_t last_zero = k;
        while (k + length < image->size() && static_cast<size_t>(place) + 4 * taken + 2 < raw_log_.size()) {
          uint32_t word = (*image)[k + length];
          if (word == raw_log_.word_at(place, taken)) {
            ++taken;
          } else if (word == 0) {
            ++zeros;
            last_zero = k + length;
          } else {
            break;
          }
          ++length;
        }
        Report::get().fail("raw image words %06zx to %06zx hold %zu zero words between the line data that follows a "
                           "gap, from line sample %lld", k, last_zero, zeros, static_cast<long long>(place));
        runs.push_back({k, length, place});
        trace_words_checked_ += taken;
        Report::get().note("run of %zu words with %zu zero words between them from %06zx at line samples %lld to %lld",
                           length, zeros, k, static_cast<long long>(place),
                           static_cast<long long>(place + 4 * static_cast<int64_t>(taken) - 2));
        k += length;
        from = place + 4 * static_cast<int64_t>(taken);
        if (k == image->size()) break;
        size_t after = 0;
        while (k + after < image->size() && (*image)[k + after] == 0) ++after;
        breaks.push_back({k, after});
        Report::get().note("break at %06zx with %zu zero words", k, after);
        k += after;
        continue;
      }
      length = raw_log_.run_length(*image, k, place);
      runs.push_back({k, length, place});
      Report::get().note("run of %zu words from %06zx at line samples %lld to %lld", length, k,
                         static_cast<long long>(place), static_cast<long long>(place + 4 * static_cast<int64_t>(length) - 2));
      trace_words_checked_ += length;
      k += length;
      from = place + 4 * static_cast<int64_t>(length);
      if (k == image->size()) break;
      size_t zeros = 0;
      while (k + zeros < image->size() && (*image)[k + zeros] == 0) ++zeros;
      breaks.push_back({k, zeros});
      Report::get().note("break at %06zx with %zu zero words", k, zeros);
      k += zeros;
    }
    trace_gaps_ += breaks.size();
    for (const auto& each : breaks) trace_gap_zeros_ += each.second;

    int64_t start = static_cast<int64_t>(trace_start_edge_) - static_cast<int64_t>(raw_log_.first_edge());
    if (runs.front().place < start)
      Report::get().fail("raw image starts at line sample %lld, before the start command took effect at %lld",
                         static_cast<long long>(runs.front().place), static_cast<long long>(start));
    if (breaks.empty()) {
      Report::get().fail("raw image of %u words runs without a break across %zu line-receive resets", stop,
                         rx_gaps_.size());
      return;
    }
    if (gap != breaks.front().first)
      Report::get().fail("TRACE_GAP_ADDR %06x, the image runs without a break up to word %06zx", gap,
                         breaks.front().first);
    if (breaks.size() != rx_gaps_.size())
      Report::get().fail("%zu breaks in the raw image, port %d had %zu line-receive resets during the capture",
                         breaks.size(), raw_log_.port(), rx_gaps_.size());
    for (size_t i = 0; i < breaks.size() && i < rx_gaps_.size(); ++i) {
      const Run& before = runs[i];
      const Run& after = runs[i + 1];
      const RxGap& reset = rx_gaps_[i];
      int64_t end = before.place + 4 * static_cast<int64_t>(before.length) - 2;
      if (breaks[i].second > kGapZeroLimit)
        Report::get().fail("%zu zero words in the gap at %06zx, more than one write command", breaks[i].second,
                           breaks[i].first);
      if (end > reset.asserted)
        Report::get().fail("the run before gap %zu ends at line sample %lld, after its reset asserted at %lld", i,
                           static_cast<long long>(end), static_cast<long long>(reset.asserted));
      if (reset.released < 0 || after.place < reset.released || after.place > reset.released + kGapResumeSamples)
        Report::get().fail("the run after gap %zu begins at line sample %lld, the reset ended at %lld", i,
                           static_cast<long long>(after.place), static_cast<long long>(reset.released));
    }

    // the first gap over the management port
    uint32_t from_word = gap > 64 ? gap - 64 : 0;
    uint32_t count = std::min<uint32_t>(stop - from_word, 128 + static_cast<uint32_t>(breaks.front().second));
    trace_unload(from_word, count,
                 [this, image](uint32_t address, const std::vector<uint32_t>& items) {
                   for (size_t j = 0; j < items.size(); ++j) {
                     uint32_t word = address + static_cast<uint32_t>(j);
                     if (word < image->size() && items[j] != (*image)[word]) {
                       Report::get().fail("trace read of word %06x gives %08x, the SDRAM holds %08x", word, items[j],
                                          (*image)[word]);
                       break;
                     }
                   }
                   trace_words_checked_ += items.size();
                 },
                 nullptr);
  });
}

// One-word trace reads sent back to back, alternating between rows 0 and 1
// of bank 0. A pair with no refresh between them is a row miss.
void Harness::row_miss_reads(int rounds) {
  std::vector<eth::Request> requests;
  std::vector<uint32_t> words;
  for (int round = 0; round < rounds; ++round)
    for (uint32_t row = 0; row < 2; ++row) {
      uint32_t word = row * kRowWords + static_cast<uint32_t>(round);
      if (!sdram_model_->written(sdram_index(word))) {
        Report::get().fail("row_miss reads: word %06x was never written, a capture must come first", word);
        return;
      }
      words.push_back(word);
      requests.push_back({eth::kOpTraceRead, 1, {word}});
    }
  uint64_t before = row_misses_.reads();
  uint16_t sequence = host_->sequence();
  auto left = std::make_shared<size_t>(requests.size());
  step_pending_ += static_cast<int>(requests.size());
  mgmt_pending_ += static_cast<int>(requests.size());
  host_->burst(requests, [this, sequence, words, before, left](const eth::Reply& reply) {
    size_t index = static_cast<uint16_t>(reply.sequence - sequence);
    if (reply_ok(reply, "trace read sent back to back") && index < words.size()) {
      uint32_t held = sdram_model_->peek(sdram_index(words[index]));
      if (reply.attempts != 1) Report::get().fail("trace read %zu needed %u copies", index, reply.attempts);
      if (reply.items.size() != 1)
        Report::get().fail("trace read of word %06x returned %zu words", words[index], reply.items.size());
      else if (reply.items[0] != held)
        Report::get().fail("trace read of word %06x gives %08x, the SDRAM holds %08x", words[index], reply.items[0],
                           held);
      else
        ++trace_words_checked_;
    }
    if (--*left == 0)
      Report::get().note("%llu row misses on the read path in %zu trace reads",
                         static_cast<unsigned long long>(row_misses_.reads() - before), words.size());
    --step_pending_;
    --mgmt_pending_;
  });
}

// Each round reads a word of bank 0 row 1 and then runs a capture of a few
// words, which the stop writes to bank 0 row 0. With no refresh between the
// read and that write, the write is a row miss.
void Harness::row_miss_writes(int rounds) {
  if (!trace_raw_) {
    Report::get().fail("row_miss writes: a raw capture must come first");
    return;
  }
  ++step_pending_;
  mgmt_write({{kRegTraceCtrl, 1u | static_cast<uint32_t>(trace_port_) << 4}}, "raw capture setup",
             [this, rounds](const eth::Reply&) {
               row_miss_round(0, rounds);
               --step_pending_;
             });
}

void Harness::row_miss_round(int round, int rounds) {
  if (round == rounds) {
    Report::get().note("%llu row misses on the write path, %llu on the read path, %llu single-bank precharges",
                       static_cast<unsigned long long>(row_misses_.writes()),
                       static_cast<unsigned long long>(row_misses_.reads()),
                       static_cast<unsigned long long>(row_misses_.precharges()));
    return;
  }
  uint32_t word = kRowWords + static_cast<uint32_t>(round);
  if (!sdram_model_->written(sdram_index(word))) {
    Report::get().fail("row_miss writes: word %06x was never written, a longer capture must come first", word);
    return;
  }
  raw_log_.start(trace_port_, line_[static_cast<size_t>(trace_port_)].edge);
  rx_gaps_.clear();
  trace_started_ = true;
  trace_stopped_ = false;
  trace_trigger_cycle_ = 0;

  // two writes of TRACE_CTRL with its own value keep the capture running a little longer
  uint32_t control = 1u | static_cast<uint32_t>(trace_port_) << 4;
  eth::Request read{eth::kOpTraceRead, 1, {word}};
  eth::Request capture = write_request(
      {{kRegTraceCmd, kTraceStart}, {kRegTraceCtrl, control}, {kRegTraceCtrl, control}, {kRegTraceCmd, kTraceStop}});
  std::vector<std::shared_ptr<Access>> accesses = expect_request(capture);
  accesses.front()->done = [this](uint32_t, uint64_t, uint64_t ack) {
    trace_start_cycle_ = ack;
    trace_start_edge_ = line_[static_cast<size_t>(trace_port_)].edge;
  };
  uint16_t sequence = host_->sequence();
  auto left = std::make_shared<int>(2);
  step_pending_ += 2;
  mgmt_pending_ += 2;
  host_->burst({read, capture}, [this, sequence, word, accesses, left, round, rounds](const eth::Reply& reply) {
    bool first = reply.sequence == sequence;
    if (reply_ok(reply, first ? "trace read before a short capture" : "short capture")) {
      if (reply.attempts != 1) Report::get().fail("request of row_miss round %d needed %u copies", round, reply.attempts);
      if (first) {
        uint32_t held = sdram_model_->peek(sdram_index(word));
        if (reply.items.size() != 1 || reply.items[0] != held)
          Report::get().fail("trace read of word %06x before a short capture does not return the %08x held",
                             word, held);
        else
          ++trace_words_checked_;
      } else {
        accesses_done(accesses, "short capture");
      }
    }
    if (--*left == 0) row_miss_settle(round, rounds, 0);
    --step_pending_;
    --mgmt_pending_;
  });
}

// the short capture, once stopped, must hold the line data from word 0
void Harness::row_miss_settle(int round, int rounds, int polls) {
  mgmt_send({eth::kOpTraceStatus, 4, {}}, "trace status after a short capture", [this, round, rounds, polls](const eth::Reply& reply) {
    if (reply.items.size() != 4) return;
    uint32_t status = reply.items[0];
    if (!(status & kStatusStopped) || (status & kStatusRunning)) {
      if (polls >= 20) {
        Report::get().fail("short capture of row_miss round %d not stopped after 20 polls, TRACE_STATUS %08x", round,
                           status);
        return;
      }
      ++step_pending_;
      at(now_ + to_fs(5e-6), [this, round, rounds, polls]() {
        --step_pending_;
        row_miss_settle(round, rounds, polls + 1);
      });
      return;
    }
    raw_log_.stop();
    trace_stopped_ = true;
    uint32_t stop = reply.items[1];
    uint32_t written = reply.items[3];
    if (written != stop || stop >= kRowWords)
      Report::get().fail("short capture of row_miss round %d: TRACE_STOP_ADDR %06x, TRACE_WRITTEN %u", round, stop,
                         written);
    if (stop > 0 && stop < kRowWords) {
      std::vector<uint32_t> image(stop);
      for (uint32_t k = 0; k < stop; ++k) image[k] = sdram_model_->peek(sdram_index(k));
      int64_t place = raw_log_.locate(image);
      std::string error;
      if (place < 0) {
        Report::get().fail("short capture of row_miss round %d: the words (%08x) are nowhere in the line data", round,
                           image[0]);
      } else if (raw_log_.compare(image, place, &error) != 0) {
        Report::get().fail("short capture of row_miss round %d: %s", round, error.c_str());
      } else if (raw_log_.first_edge() + static_cast<uint64_t>(place) < trace_start_edge_) {
        Report::get().fail("short capture of row_miss round %d starts before its start command took effect", round);
      } else {
        trace_words_checked_ += stop;
      }
    }
    Report::get().note("row_miss round %d: %u words captured, %llu write and %llu read row misses so far", round, stop,
                       static_cast<unsigned long long>(row_misses_.writes()),
                       static_cast<unsigned long long>(row_misses_.reads()));
    row_miss_round(round + 1, rounds);
  });
}

// The reset write goes out with a trace read right behind it, which waits in
// the receive buffer until the reset pulse has ended and then reaches the
// store while the controller restarts.
void Harness::reset_queued_sdram() {
  DomainReset& domain = domains_[kSdram];
  domain.armed = true;
  domain.asserted = false;
  domain.reply_seen = false;
  domain.release_cycle = 0;
  queued_reset_count_ = domain.count;
  trace_request_first_ = -1;
  first_read_place_ = -1;
  kept_running_ = trace_started_ && !trace_stopped_;
  kept_capture_ = trace_started_ && capture_words() >= kFirstReadWords;
  if (!kept_capture_) {
    Report::get().fail("reset_queued sdram: no capture has written the %u words that the trace read covers",
                       kFirstReadWords);
    return;
  }
  uint16_t sequence = host_->sequence();
  step_pending_ += 2;
  mgmt_pending_ += 2;
  host_->burst({write_request({{kRegDomainReset, 1u << kSdram}}),
                {eth::kOpTraceRead, static_cast<uint16_t>(kFirstReadWords), {0}}},
               [this, sequence](const eth::Reply& reply) {
                 if (reply.sequence == sequence) {
                   reset_reply(kSdram, reply, "reset write with a trace read queued behind it");
                 } else {
                   first_read_done(reply);
                   const DomainReset& sdram = domains_[kSdram];
                   if (sdram.count != queued_reset_count_ + 1 || sdram.in_reset)
                     Report::get().fail("the sdram domain was reset %llu times for one write%s",
                                        static_cast<unsigned long long>(sdram.count - queued_reset_count_),
                                        sdram.in_reset ? " and is still in reset" : "");
                   trace_stopped_ = true;
                   trace_check_kept();
                 }
                 --step_pending_;
                 --mgmt_pending_;
               });
}

// The reset write carries a long tail of ignored words, so the engine is still
// reading its frame from the receive buffer when the eth_rx_clk reset comes.
// A SCRATCH write sent right behind it waits in the buffer and is lost.
void Harness::reset_queued_eth_rx() {
  ++expected_repeats_;
  uint32_t pattern = static_cast<uint32_t>(random_());
  mgmt_write({{kRegEthRxGood, 0}, {kRegEthRxBadFcs, 0}, {kRegEthRxDropped, 0}, {kRegMgmtRepeats, 0},
              {kRegMgmtReplyDropped, 0}, {kRegMgmtAlarm, 0x7}},
             "counters cleared before the eth_rx reset", [this, pattern](const eth::Reply&) {
    DomainReset& domain = domains_[kEthRx];
    domain.armed = true;
    domain.asserted = false;
    domain.reply_seen = false;
    domain.release_cycle = 0;
    queued_reset_count_ = domain.count;
    uint64_t late = host_->counters().replies_late;

    eth::Request reset = write_request({{kRegDomainReset, 1u << kEthRx}});
    for (int k = 0; k < 340; ++k) reset.items.push_back(static_cast<uint32_t>(random_()));
    eth::Request write = write_request({{kRegScratch, pattern}});
    std::vector<std::shared_ptr<Access>> accesses = expect_request(write);
    uint16_t sequence = host_->sequence();
    step_pending_ += 2;
    mgmt_pending_ += 2;
    host_->burst({reset, write}, [this, sequence, accesses](const eth::Reply& reply) {
      if (reply.sequence == sequence) {
        reset_reply(kEthRx, reply, "reset write read from the receive buffer during its reset");
      } else if (reply_ok(reply, "write queued behind the eth_rx reset write")) {
        accesses_done(accesses, "write queued behind the eth_rx reset write");
        if (reply.attempts != 2)
          Report::get().fail("write queued behind the eth_rx reset write answered after %u copies, expected 2 (the "
                             "first lost in the receive buffer)", reply.attempts);
      }
      --step_pending_;
      --mgmt_pending_;
    });

    mgmt_read({kRegEthRxGood, kRegEthRxBadFcs, kRegEthRxDropped, kRegMgmtRepeats, kRegMgmtReplyDropped, kRegMgmtAlarm,
               kRegScratch},
              "counters after the eth_rx reset", [this, pattern, late](const eth::Reply& reply) {
      // the reset write, the repeated SCRATCH write and this read
      const char* names[] = {"ETH_RX_GOOD", "ETH_RX_BAD_FCS", "ETH_RX_DROPPED", "MGMT_REPEATS", "MGMT_REPLY_DROPPED",
                             "MGMT_ALARM", "SCRATCH"};
      uint32_t want[] = {3, 0, 0, 0, 0, 0, pattern};
      for (size_t i = 0; i < 7; ++i)
        if (reply.items[i] != want[i])
          Report::get().fail("%s reads %08x after an eth_rx reset that lost a queued frame, expected %08x", names[i],
                             reply.items[i], want[i]);
      const DomainReset& rx = domains_[kEthRx];
      if (rx.count != queued_reset_count_ + 1 || rx.in_reset)
        Report::get().fail("the eth_rx domain was reset %llu times for one write%s",
                           static_cast<unsigned long long>(rx.count - queued_reset_count_),
                           rx.in_reset ? " and is still in reset" : "");
      if (!rx.reply_seen) Report::get().fail("no reply seen to the eth_rx reset write");
      if (host_->counters().replies_late != late)
        Report::get().fail("%llu late replies after the eth_rx reset, the abandoned frame was answered again",
                           static_cast<unsigned long long>(host_->counters().replies_late - late));
    });
  });
}

// registers read at the end of the run

void Harness::start_final() {
  final_started_ = true;
  final_pending_ = 0;
  if (needs_clear_) {
    Report::get().fail("counters were not cleared after the last core reset, add a 'wait acquired' step");
    return;
  }

  for (int c = 0; c < otn::kChannels; ++c)
    for (int k = 0; k < kCounters; ++k) {
      ++final_pending_;
      reg(false, kRegJcCounters + 32 * static_cast<uint32_t>(c) + 4 * static_cast<uint32_t>(k), 0,
          [this, c, k](uint32_t data, uint64_t present, uint64_t ack) {
            final_checks_.push_back([this, c, k, data, present, ack]() { check_counter(c, k, data, present, ack); });
            --final_pending_;
          });
    }

  for (int p = 0; p < otn::kPorts; ++p) {
    if (!spec_.active[static_cast<size_t>(p)]) continue;
    final_pending_ += 3;
    reg(false, kRegFasErrors + 4 * static_cast<uint32_t>(p), 0, [this, p](uint32_t data, uint64_t, uint64_t) {
      fas_errors_ += data;
      size_t port = static_cast<size_t>(p);
      if (data != 0 && !port_disturbed_[port] && !fas_errors_planned(p))
        Report::get().fail("port %d: FAS_ERRORS reads %u without errored frames", p, data);
      --final_pending_;
    });
    reg(false, kRegAlignLosses + 4 * static_cast<uint32_t>(p), 0, [this, p](uint32_t data, uint64_t, uint64_t) {
      align_losses_ += data;
      if (data != 0 && !port_disturbed_[static_cast<size_t>(p)])
        Report::get().fail("port %d: ALIGN_LOSSES reads %u on an undisturbed port", p, data);
      --final_pending_;
    });
    reg(false, kRegPortStatus + 4 * static_cast<uint32_t>(p), 0, [this, p](uint32_t data, uint64_t, uint64_t) {
      bool trib = !spec_.config.mode_10g[static_cast<size_t>(p)];
      uint32_t want = 0x1 | 0x3C | 0x40 | 0x80 | (trib ? 0x100u : 0u);
      if ((data & 0x1FF & ~(trib ? 0u : 0x100u)) != want)
        Report::get().fail("port %d: PORT_STATUS %08x at the end, expected %03x", p, data, want);
      --final_pending_;
    });
  }

  for (int c = 0; c < otn::kChannels; ++c) {
    if (!spec_.active[static_cast<size_t>(c / 4)]) continue;
    final_pending_ += 2;
    reg(false, kRegChanStatus + 4 * static_cast<uint32_t>(c), 0, [this, c](uint32_t data, uint64_t present, uint64_t) {
      int state = static_cast<int>(data & 3);
      int fill = static_cast<int>((data >> 16) & 0xFFF);
      if (state != 2 || (data & 0x10) != 0)
        Report::get().fail("channel %d: CHAN_STATUS %08x at the end, expected run out of holdover", c, data);
      if (fill < 512 || fill > 1536) Report::get().fail("channel %d: elastic FIFO fill %d at the end", c, fill);
      final_status_[static_cast<size_t>(c)] = data;
      final_status_present_[static_cast<size_t>(c)] = present;
      --final_pending_;
    });
    reg(false, kRegChanFreq + 4 * static_cast<uint32_t>(c), 0, [this, c](uint32_t data, uint64_t present, uint64_t) {
      size_t channel = static_cast<size_t>(c);
      check_dpll_reads(c, final_status_[channel], final_status_present_[channel], data, present);
      --final_pending_;
    });
  }

  final_registers();
  slips_.final_reads();

  ++final_pending_;
  reg(false, kRegCounterOverrun, 0, [this](uint32_t data, uint64_t, uint64_t) {
    if (data != 0) Report::get().fail("COUNTER_OVERRUN reads %u, counter events may have been lost", data);
    --final_pending_;
  });
  ++final_pending_;
  reg(false, kRegHistOverrun, 0, [this](uint32_t data, uint64_t, uint64_t) {
    history_->overrun(data);
    --final_pending_;
  });

  final_pending_ += 3;
  reg(false, kRegPortAlarm, 0, [this](uint32_t data, uint64_t, uint64_t) {
    for (int p = 0; p < otn::kPorts; ++p) {
      size_t port = static_cast<size_t>(p);
      uint32_t allowed = 0;
      if (clock_stopped_[port]) allowed |= 1u << p;
      if (port_disturbed_[port]) allowed |= (1u << (4 + p)) | (1u << (8 + p)) | (1u << (12 + p));
      if (fas_errors_planned(p)) allowed |= 1u << (8 + p);
      uint32_t mine = data & (0x1111u << p);
      if (mine & ~allowed) Report::get().fail("port %d: PORT_ALARM %04x has unexpected bits %04x", p, data, mine & ~allowed);
    }
    --final_pending_;
  });
  reg(false, kRegFifoAlarm, 0, [this](uint32_t data, uint64_t, uint64_t) {
    if (data != 0) Report::get().fail("FIFO_ALARM %08x, an elastic FIFO overflowed or underflowed", data);
    --final_pending_;
  });
  reg(false, kRegChanAlarm, 0, [this](uint32_t data, uint64_t, uint64_t) {
    for (int c = 0; c < otn::kChannels; ++c) {
      if (((data >> c) & 1) && !port_disturbed_[static_cast<size_t>(c / 4)] && !chan_disturbed_[static_cast<size_t>(c)])
        Report::get().fail("channel %d: CHAN_ALARM shows an entry to down on an undisturbed channel", c);
      if (((data >> (16 + c)) & 1) && !tx_reset_seen_)
        Report::get().fail("channel %d: CHAN_ALARM shows a dropped bridge word without a transmit reset", c);
    }
    --final_pending_;
  });
}

// lock bit and frequency word of a lead channel against its model DPLL
void Harness::check_dpll_reads(int channel, uint32_t status, uint64_t status_present, uint32_t freq,
                               uint64_t freq_present) {
  const ChannelDpll& dpll = dpll_[static_cast<size_t>(channel)];
  bool locked = ((status >> 3) & 1) != 0;
  dpll_locked_ += locked;
  if (dpll.follower || (status & 3) != 2) return;
  if (!dpll.model || dpll.unchecked) {
    Report::get().note("channel %d: DPLL lock and frequency word not compared at the end, the model was not kept",
                       channel);
    return;
  }
  bool lock_either = dpll.sample_cycle + kSampleMargin >= status_present;
  bool freq_either = dpll.sample_cycle + kSampleMargin >= freq_present;
  if (locked != dpll.model->locked() && !(lock_either && locked == dpll.locked_before))
    Report::get().fail("channel %d: CHAN_STATUS %08x shows DPLL lock %d at the end, model %d", channel, status,
                       locked ? 1 : 0, dpll.model->locked() ? 1 : 0);
  if (freq != dpll.model->freq() && !(freq_either && freq == dpll.freq_before))
    Report::get().fail("channel %d: CHAN_FREQ %u at the end, model %u", channel, freq, dpll.model->freq());
}

// FAS bytes of the last frame and the payload type in PSI byte 0
void Harness::check_overhead(int port) {
  uint32_t base = static_cast<uint32_t>(port) << 10;
  bool mode_10g = spec_.config.mode_10g[static_cast<size_t>(port)];
  uint8_t type = !mode_10g ? otn::detail::kPtMultiplex
                 : spec_.config.bmp[static_cast<size_t>(4 * port)] ? otn::detail::kPtBitSyncCbr
                                                                    : otn::detail::kPtAsyncCbr;
  std::vector<std::pair<uint32_t, uint8_t>> bytes = {{0, type}};
  for (uint32_t i = 0; i < 6; ++i) bytes.push_back({kOhRowBase + i, otn::detail::kFas[i]});

  for (const auto& item : bytes) {
    uint32_t address = base | item.first;
    uint8_t want = item.second;
    overhead_pending_ += 3;
    reg(true, kRegOhAddr, address, [this](uint32_t, uint64_t, uint64_t) { --overhead_pending_; });
    reg(false, kRegOhAddr, 0, [this, address](uint32_t data, uint64_t, uint64_t) {
      if (data != address) Report::get().fail("OH_ADDR reads %08x after a write of %03x", data, address);
      --overhead_pending_;
    });
    reg(false, kRegOhData, 0, [this, port, address, want](uint32_t data, uint64_t, uint64_t) {
      ++overhead_reads_;
      if (data != want)
        Report::get().fail("port %d: OH_DATA at overhead byte %03x reads %08x, the model sent %02x", port,
                           address & 0x3FF, data, want);
      --overhead_pending_;
    });
  }
}

bool Harness::fas_errors_planned(int port) const {
  for (const otn::FrameError& error : spec_.config.fas_errors)
    if (error.port == port) return true;
  return false;
}

// line frame errors and DPLL limits

// The errors go into the next frames that the model builds. A loss of frame
// or of the multiframe takes channels to down, and their streams and
// decisions restart at a new place. The checks end their interruption when
// the channel is in run again, because an engine that never stops deciding
// gives no new place to find.
void Harness::frame_error(const Step& step) {
  const auto& a = step.args;
  int count = 0;
  int byte = 0;
  uint8_t mask = 0x01;
  for (size_t i = 2; i + 1 < a.size(); i += 2) {
    int value = static_cast<int>(std::stol(a[i + 1], nullptr, 0));
    if (a[i] == "count") count = value;
    if (a[i] == "byte") byte = value;
    if (a[i] == "mask") mask = static_cast<uint8_t>(value);
  }
  bool odu1 = a[0] == "odu1";
  int target = parse_list(a[1], odu1 ? otn::kChannels : otn::kPorts).front();
  int p = odu1 ? target / 4 : target;
  size_t port = static_cast<size_t>(p);
  bool mode_10g = spec_.config.mode_10g[port];
  otn::PortTransmitter& transmitter = line_[port].port->transmitter();
  std::string cause = "the " + a[0] + " errors of line " + std::to_string(step.line);
  std::string spared = cause + ", which do not reach it";
  if (!line_[port].running) {
    Report::get().fail("frame_error (line %d): port %d has no clock", step.line, p);
    return;
  }

  if (odu1) {
    if (mode_10g) {
      Report::get().fail("frame_error (line %d): channel %d belongs to a 10G port", step.line, target);
      return;
    }
    uint64_t first = transmitter.add_odu1_fas_errors(target, count, byte, mask);
    Report::get().note("channel %d: ODU1 FAS byte %d errored in ODU1 frames %llu to %llu", target, byte,
                       static_cast<unsigned long long>(first), static_cast<unsigned long long>(first + count - 1));
    if (count < 5) {
      guard_others({}, spared);
      return;
    }
    guard_others({target}, spared);
    disturb_channel_frame(target, cause);
    return;
  }

  uint64_t first = 0;
  bool loses = false;
  if (a[0] == "fas") {
    first = transmitter.add_fas_errors(count, byte, mask);
    for (int k = 0; k < count; ++k)
      spec_.config.fas_errors.push_back({p, first + static_cast<uint64_t>(k), mask, byte});
    loses = count >= 5;
  } else {
    first = transmitter.add_mfas_errors(count, mask);
    // a 10G client does not depend on the multiframe
    loses = count >= 2 && !mode_10g;
  }
  Report::get().note("port %d: %s errored in ODU2 frames %llu to %llu", p, a[0] == "fas" ? "FAS" : "MFAS",
                     static_cast<unsigned long long>(first), static_cast<unsigned long long>(first + count - 1));
  if (!loses) {
    guard_others({}, spared);
    return;
  }

  std::vector<int> affected;
  for (int t = 0; t < 4; ++t) affected.push_back(4 * p + t);
  guard_others(affected, spared);
  disturb_port_frames(p, cause);
}

// a loss of the ODU2 frame or multiframe: the port's channels go to down and
// restart at a new place in the model's streams
void Harness::disturb_port_frames(int p, const std::string& cause) {
  size_t port = static_cast<size_t>(p);
  bool mode_10g = spec_.config.mode_10g[port];
  interrupt({p}, false, cause);
  expect_down_[port] = true;
  stop_tx_cycle_[port] = tx_cycle_;
  for (int t = 0; t < 4; ++t) {
    int c = 4 * p + t;
    lanes_.watch_fill(c);
    dpll_[static_cast<size_t>(c)].went_down = false;
    resume_on_run_[static_cast<size_t>(c)] = !mode_10g || t == 0;
  }
}

// a loss of one ODU1 frame, which restarts that channel alone
void Harness::disturb_channel_frame(int channel, const std::string& cause) {
  size_t c = static_cast<size_t>(channel);
  channel_streams_[c]->interrupt_begin(cause);
  opu_checks_[c]->interrupt_begin(cause);
  chan_disturbed_[c] = true;
  expect_chan_down_[c] = true;
  dpll_[c].went_down = false;
  resume_on_run_[c] = true;
}

void Harness::resume_checks(int c) {
  size_t channel = static_cast<size_t>(c);
  size_t port = channel / 4;
  resume_on_run_[channel] = false;
  if (spec_.config.mode_10g[port]) {
    port_streams_[port]->interrupt_end();
  } else {
    channel_streams_[channel]->interrupt_end();
    opu_checks_[channel]->interrupt_end_on_match();
  }
  odtu_checks_[channel]->interrupt_end_on_match();
}

void Harness::expect_register(const Step& step) {
  const auto& a = step.args;
  uint32_t address = 0;
  register_address(a[0], &address);
  uint32_t want = static_cast<uint32_t>(std::stoll(a[1], nullptr, 0));
  uint32_t mask = a.size() == 4 ? static_cast<uint32_t>(std::stoll(a[3], nullptr, 0)) : 0xFFFFFFFFu;
  std::string name = a[0];
  int line = step.line;
  step_pending_ = 1;
  reg(false, address, 0, [this, name, line, want, mask](uint32_t data, uint64_t, uint64_t) {
    if ((data & mask) != (want & mask))
      Report::get().fail("expect_register (line %d): %s reads %08x, expected %08x under mask %08x", line,
                         name.c_str(), data, want & mask, mask);
    else
      Report::get().note("%s reads %08x", name.c_str(), data);
    --step_pending_;
  });
}

uint32_t Harness::dpll_register(uint32_t addr) {
  if (dpll_written_.empty()) {
    dpll_written_[kRegFNominal2g5] = otn::f_nominal_2g5(spec_.config.geometry);
    dpll_written_[kRegFNominal10g] = otn::f_nominal_10g(spec_.config.geometry);
    dpll_written_[kRegKp] = spec_.kp;
    dpll_written_[kRegKi] = spec_.ki;
  }
  return dpll_written_[addr];
}

void Harness::dpll_write(uint32_t addr, uint32_t value) {
  dpll_register(addr);
  follow_params_ = true;
  ++dpll_writes_pending_;
  reg(true, addr, value, [this, addr, value](uint32_t, uint64_t, uint64_t ack) {
    --dpll_writes_pending_;
    dpll_written_[addr] = value;
    dpll_write_cycle_ = ack;
  });
}

void Harness::set_nominal(const Step& step) {
  const auto& a = step.args;
  bool mode_10g = a[0] == "10g";
  uint32_t nominal = mode_10g ? otn::f_nominal_10g(spec_.config.geometry) : otn::f_nominal_2g5(spec_.config.geometry);
  uint32_t value = nominal;
  if (a[1] == "offset") value = static_cast<uint32_t>(static_cast<int64_t>(nominal) + std::stoll(a[2], nullptr, 0));
  if (a[1] == "word") value = static_cast<uint32_t>(std::stoll(a[2], nullptr, 0));
  Report::get().note("F_NOMINAL_%s written with %u, nominal %+lld", mode_10g ? "10G" : "2G5", value,
                     static_cast<long long>(value) - nominal);
  dpll_write(mode_10g ? kRegFNominal10g : kRegFNominal2g5, value);
}

// The model takes the parameters that chan_buffer shows, which must be the
// values written. A sample within a few cycles of a write may use the old or
// the new value, and every later sample the new.
bool Harness::follow_params(ChannelDpll& channel, int c, int fill, uint32_t freq, const otn::DpllParams& reported) {
  constexpr uint64_t kParamMargin = 8;
  bool mode_10g = spec_.config.mode_10g[static_cast<size_t>(c / 4)];
  uint32_t nominal = dpll_register(mode_10g ? kRegFNominal10g : kRegFNominal2g5);
  if (dpll_writes_pending_ == 0 &&
      (reported.f_nominal != nominal || reported.kp != dpll_register(kRegKp) || reported.ki != dpll_register(kRegKi))) {
    Report::get().fail("channel %d: DPLL takes f_nominal %u kp %u ki %u, the registers hold %u, %u and %u", c,
                       reported.f_nominal, reported.kp, reported.ki, nominal, dpll_register(kRegKp),
                       dpll_register(kRegKi));
    return false;
  }
  bool either = dpll_writes_pending_ > 0 || core_cycle_ < dpll_write_cycle_ + kParamMargin;
  if (either) {
    otn::Dpll trial = *channel.model;
    trial.set_params(reported);
    if (trial.sample(fill) != freq) return true;
  }
  channel.model->set_params(reported);
  return true;
}

void Harness::nominal_pulse(const Step& step) {
  const auto& a = step.args;
  int c = parse_list(a[0], otn::kChannels).front();
  bool mode_10g = spec_.config.mode_10g[static_cast<size_t>(c / 4)];
  pulse_addr_ = mode_10g ? kRegFNominal10g : kRegFNominal2g5;
  pulse_word_ = static_cast<uint32_t>(std::stoll(a[2], nullptr, 0));
  pulse_channel_ = c;
  pulse_phase_ = 0;
  pulse_restart_ = a.size() == 4;
  pulse_line_ = step.line;
  follow_params_ = true;
  step_deadline_ = now_ + to_fs(1e-3);
  if (dpll_[static_cast<size_t>(c)].state != 2 || dpll_[static_cast<size_t>(c)].follower) {
    Report::get().fail("nominal_pulse (line %d): channel %d does not run its own DPLL", step.line, c);
    pulse_channel_ = -1;
  }
}

// The pulse word is written after one sample of the channel and the old
// word again after the next, so exactly one sample uses it.
void Harness::pulse_sample(int c) {
  if (pulse_phase_ == 0) {
    pulse_restore_ = dpll_register(pulse_addr_);
    pulse_phase_ = 1;
    dpll_write(pulse_addr_, pulse_word_);
    return;
  }
  const ChannelDpll& channel = dpll_[static_cast<size_t>(c)];
  if (dpll_writes_pending_ > 0 || channel.model->params().f_nominal != pulse_word_)
    Report::get().fail("channel %d: the DPLL sample after the pulse write used f_nominal %u, not %u", c,
                       channel.model->params().f_nominal, pulse_word_);
  else
    Report::get().note("channel %d: DPLL word %u from f_nominal %u with a fill of %d words", c, channel.model->freq(),
                       pulse_word_, channel.model->error() + otn::kFifoCenter);
  dpll_write(pulse_addr_, pulse_restore_);
  pulse_channel_ = -1;

  // A word clamped at 2^32 - 1 reads a word every cycle and would empty the
  // elastic FIFO within about 2,500 cycles, so the port restarts first.
  if (pulse_restart_) {
    if (!spec_.config.mode_10g[static_cast<size_t>(c / 4)])
      Report::get().fail("nominal_pulse (line %d): restart needs a 10G port", pulse_line_);
    else
      toggle_mode({c / 4}, 2, "the restart after the pulse of line " + std::to_string(pulse_line_));
  }
}

// PORT_MODE written in one request with the bits of the ports inverted in
// every other write, so each write restarts their channels and the mode ends
// as it was. The line keeps its mode. port_oh may read the frame that starts
// during the writes in the other mode, so the port's checks stay interrupted
// until the first frame start after the last write.
void Harness::toggle_mode(const std::vector<int>& ports, int writes, const std::string& cause) {
  std::vector<int> affected;
  uint32_t mode = 0;
  uint32_t flip = 0;
  for (int p = 0; p < otn::kPorts; ++p) mode |= spec_.config.mode_10g[static_cast<size_t>(p)] ? 1u << p : 0;
  for (int p : ports) {
    flip |= 1u << p;
    for (int t = 0; t < 4; ++t) affected.push_back(4 * p + t);
  }
  guard_others(affected, cause);
  uint64_t discard_end = tx_cycle_ + kModeFlushCycles;
  for (int p : ports) {
    size_t port = static_cast<size_t>(p);
    interrupt({p}, false, cause);
    port_streams_[port]->discard_until_fill(discard_end);
    for (int t = 0; t < 4; ++t) {
      channel_streams_[port * 4 + static_cast<size_t>(t)]->discard_until_fill(discard_end);
      lanes_.relax_markers(4 * p + t);
      dpll_[port * 4 + static_cast<size_t>(t)].went_down = false;
    }
    expect_down_[port] = true;
    toggle_pending_[port] = UINT64_MAX;
  }
  for (int k = 0; k + 1 < writes; ++k) reg(true, kRegPortMode, k % 2 == 0 ? mode ^ flip : mode, nullptr);
  reg(true, kRegPortMode, mode, [this, ports](uint32_t, uint64_t, uint64_t ack) {
    for (int p : ports) toggle_pending_[static_cast<size_t>(p)] = ack - 1;
  });
}

// each channel's last sample has its integrator at a limit, or its fill error
// within the bound with the integrator inside its range
bool Harness::dpll_reached(const Step& step, bool report) {
  const auto& a = step.args;
  bool saturated = a[1] == "saturated";
  int limit = saturated ? 0 : static_cast<int>(std::stol(a[2], nullptr, 0));
  bool all = true;
  for (int c : parse_list(a[0], otn::kChannels)) {
    const ChannelDpll& channel = dpll_[static_cast<size_t>(c)];
    if (!channel.model || channel.unchecked || channel.follower || channel.state != 2) {
      if (report) Report::get().note("channel %d: no DPLL in run compared with the model", c);
      all = false;
      continue;
    }
    int error = channel.model->error();
    int32_t integrator = channel.model->integrator();
    bool at_limit = integrator == INT32_MAX || integrator == INT32_MIN;
    if (report)
      Report::get().note("channel %d: fill error %d at sample %llu, integrator %d", c, error,
                         static_cast<unsigned long long>(channel.compared), integrator);
    all = all && (saturated ? at_limit : !at_limit && error <= limit && error >= -limit);
  }
  return all;
}

// a counter against the decisions seen at the event ports since its clear
void Harness::check_counter(int channel, int counter, uint32_t value, uint64_t present, uint64_t ack) {
  const ClearWindow& clear = counter_clear_[static_cast<size_t>(channel)][static_cast<size_t>(counter)];
  uint64_t surely = 0;
  uint64_t maybe = 0;
  for (const EventRecord& record : event_log_) {
    if (record.channel != channel) continue;
    const RtlEvent& event = record.event;
    uint64_t weight = 0;
    switch (counter) {
      case 0: weight = record.odtu && event.action == otn::kActionNegative; break;
      case 1: weight = record.odtu && event.action == otn::kActionPositive; break;
      case 2: weight = record.odtu && event.action == otn::kActionDoublePositive; break;
      case 3: weight = record.odtu ? event.disagree : 0; break;
      case 4: weight = !record.odtu && event.action == otn::kActionNegative; break;
      case 5: weight = !record.odtu && event.action == otn::kActionPositive; break;
      case 6: weight = !record.odtu ? event.disagree : 0; break;
      case 7: weight = event.invalid; break;
    }
    if (weight == 0) continue;
    // the clear and the read each land somewhere between request and acknowledge
    if (event.cycle > clear.ack && event.cycle + 3 < present) surely += weight;
    if (event.cycle + 3 >= clear.present && event.cycle <= ack) maybe += weight;
  }
  counter_totals_[static_cast<size_t>(counter)] += value;
  if (value < surely || value > maybe)
    Report::get().fail("channel %d: %s reads %u, the decisions since its clear give %llu to %llu", channel,
                       kCounterNames[counter], value, static_cast<unsigned long long>(surely),
                       static_cast<unsigned long long>(maybe));
}

uint64_t Harness::total(const std::string& name) const {
  uint64_t sum = 0;
  auto checks = [&](uint64_t (EventCheck::*field)() const) {
    uint64_t s = 0;
    for (const auto& check : odtu_checks_) s += ((*check).*field)();
    for (const auto& check : opu_checks_) s += ((*check).*field)();
    return s;
  };
  if (name == "decisions") return checks(&EventCheck::compared);
  if (name == "disagree") return checks(&EventCheck::disagreeing);
  if (name == "changed") return checks(&EventCheck::changed);
  if (name == "mfas_hits") return checks(&EventCheck::mfas_hits);
  if (name == "double_positive") return checks(&EventCheck::double_positive);
  if (name == "invalid") return checks(&EventCheck::invalid);
  if (name == "justifications") return checks(&EventCheck::nonzero);
  if (name == "pairs_pos2_zero") return checks(&EventCheck::double_then_none);
  if (name == "pairs_zero_pos2") return checks(&EventCheck::none_then_double);
  if (name == "pairs_neg_pos2") return checks(&EventCheck::negative_then_double);
  if (name == "fas_errors") return fas_errors_;
  if (name == "align_losses") return align_losses_;
  if (name == "first_cycle") return reg_first_cycle_;
  if (name == "held_taken") return held_taken_;
  if (name == "dpll_locked") return dpll_locked_;
  if (name == "dpll_unlocks") return dpll_unlocks_;
  if (name == "dpll_saturated") return dpll_saturated_;
  if (name == "dpll_clamped") return dpll_clamped_;
  if (name == "dpll_clamped_high") return dpll_clamped_high_;
  if (name == "overhead_reads") return overhead_reads_;
  if (name == "in_step") {
    for (int p = 0; p < otn::kPorts; ++p) sum += lanes_.in_step_cycles(p);
    return sum;
  }
  if (name == "bridge_drops") return bridge_drops_total_;
  if (name == "requests") return requests_;
  if (name == "trace_records") return trace_records_;
  if (name == "trace_lost") return trace_lost_;
  if (name == "trace_words") return trace_words_checked_;
  if (name == "trace_wraps") return trace_wraps_;
  if (name == "trace_gaps") return trace_gaps_;
  if (name == "trace_gap_zeros") return trace_gap_zeros_;
  if (name == "core_reset_captures") return core_reset_captures_;
  if (name == "masked_words") return sdram_model_->stats().words_masked;
  if (name == "row_misses_read") return row_misses_.reads();
  if (name == "row_misses_write") return row_misses_.writes();
  if (name == "takeovers") return takeovers_;
  if (name == "repeats") return host_->counters().repeats;
  if (name == "trace_refused") return trace_refused_;
  if (name == "segments") {
    for (const auto& stream : channel_streams_) sum += stream->segments();
    for (const auto& stream : port_streams_) sum += stream->segments();
    return sum;
  }
  for (int k = 0; k < kCounters; ++k)
    if (name == kCounterNames[k]) return counter_totals_[static_cast<size_t>(k)];
  if (lane_total(name, &sum)) return sum;
  if (slips_.total(name, &sum)) return sum;
  if (history_->total(name, &sum)) return sum;
  Report::get().fail("unknown total '%s' in an expect line", name.c_str());
  return 0;
}

void Harness::finish_checks() {
  for (auto& check : final_checks_) check();
  history_->finish();
  finish_lane_checks();
  slips_.finish();

  // management port and SDRAM
  if (!core_expected_.empty())
    Report::get().fail("%zu requested register accesses never reached the core, the first at %03x",
                       core_expected_.size(), core_expected_.front()->addr);
  if (host_->counters().repeats != expected_repeats_)
    Report::get().fail("the host repeated %llu requests, the case provokes %llu",
                       static_cast<unsigned long long>(host_->counters().repeats),
                       static_cast<unsigned long long>(expected_repeats_));
  if (host_->counters().bad_frames != 0)
    Report::get().fail("%llu frames from the device failed the host's checks",
                       static_cast<unsigned long long>(host_->counters().bad_frames));
  sdram_model_->finish();
  if (sdram_model_->error_count() != sdram_errors_seen_)
    Report::get().fail("SDRAM model at the end: %llu errors, the first %s: %s",
                       static_cast<unsigned long long>(sdram_model_->error_count() - sdram_errors_seen_),
                       sdram_model_->errors().empty() ? "" : sdram_model_->errors().back().parameter.c_str(),
                       sdram_model_->errors().empty() ? "" : sdram_model_->errors().back().text.c_str());
  if (trace_started_ && trace_raw_ && trace_words_checked_ == 0)
    Report::get().fail("a raw capture ran and no word of it was compared");
  if (core_hold_ != 0) Report::get().fail("core_clock_hold armed and no core reset followed");

  // line phase
  for (int p = 0; p < otn::kPorts && spec_.phase_source; ++p) {
    const LineClock& line = line_[static_cast<size_t>(p)];
    if (!spec_.active[static_cast<size_t>(p)]) continue;
    Report::get().note("port %d: line_phase sampled before %llu rising edges of line_clk, %llu repeats", p,
                       static_cast<unsigned long long>(line.phase_samples),
                       static_cast<unsigned long long>(line.phase_repeats));
    if (line.phase_repeats != 0)
      Report::get().fail("port %d: line_phase repeated before %llu of %llu rising edges of line_clk", p,
                         static_cast<unsigned long long>(line.phase_repeats),
                         static_cast<unsigned long long>(line.phase_samples));
    if (line.phase_samples < kPhaseStartEdges + 1000)
      Report::get().fail("port %d: line_phase sampled before only %llu rising edges of line_clk", p,
                         static_cast<unsigned long long>(line.phase_samples));
  }

  for (int p = 0; p < otn::kPorts; ++p)
    if (takeover_[static_cast<size_t>(p)].armed)
      Report::get().fail("port %d: no decision read after the CHAN_BMP write of line %d", p,
                         takeover_[static_cast<size_t>(p)].line);

  for (int p = 0; p < otn::kPorts; ++p) {
    size_t port = static_cast<size_t>(p);
    if (!spec_.active[port]) continue;
    if (spec_.config.mode_10g[port]) {
      port_streams_[port]->finish(4 * spec_.min_bytes);
      odtu_checks_[4 * port]->finish(spec_.min_events);
      if (lanes_.in_step_cycles(p) == 0) Report::get().fail("10G port %d: lanes never seen in step", p);
    } else {
      for (int t = 0; t < 4; ++t) {
        size_t c = 4 * port + static_cast<size_t>(t);
        channel_streams_[c]->finish(spec_.min_bytes);
        odtu_checks_[c]->finish(spec_.min_events);
        opu_checks_[c]->finish(spec_.min_events);
      }
    }

    int leads = spec_.config.mode_10g[port] ? 1 : 4;
    for (int t = 0; t < leads; ++t) {
      const ChannelDpll& channel = dpll_[4 * port + static_cast<size_t>(t)];
      if (!channel.unchecked && channel.compared < spec_.min_dpll_samples)
        Report::get().fail("channel %d: only %llu DPLL words compared, %llu required", 4 * p + t,
                           static_cast<unsigned long long>(channel.compared),
                           static_cast<unsigned long long>(spec_.min_dpll_samples));
    }

    if (expect_down_[port])
      for (int t = 0; t < 4; ++t)
        if (!dpll_[4 * port + static_cast<size_t>(t)].went_down)
          Report::get().fail("channel %d never went to down after the disturbance of port %d", 4 * p + t, p);
    for (int t = 0; t < 4; ++t) {
      size_t c = 4 * port + static_cast<size_t>(t);
      if (expect_chan_down_[c] && !dpll_[c].went_down)
        Report::get().fail("channel %zu never went to down after its mapping change", c);
    }
  }

  // every fill assertion must have been armed, or it checked nothing
  for (size_t id = 0; id < checkers_.size(); ++id) {
    const Checker& checker = checkers_[id];
    int lanes = checker.kind == "port_tx" ? 4 : checker.kind == "port_rx" ? 1 : 0;
    if (checker.index >= 0 && checker.index < otn::kPorts && !spec_.active[static_cast<size_t>(checker.index)]) lanes = 0;
    for (int lane = 0; lane < lanes; ++lane) {
      auto it = armed_.find({static_cast<int>(id), lane});
      if (it == armed_.end() || !it->second)
        Report::get().fail("%s %d lane %d: fill assertion not armed at the end", checker.kind.c_str(), checker.index,
                           lane);
    }
  }
  int buffers = 0;
  for (const Checker& checker : checkers_) buffers += checker.kind == "chan_buffer";
  if (buffers != otn::kChannels || checkers_.size() < 16 + 4 + 4)
    Report::get().fail("only %zu checkers bound (%d chan_buffer), the binds did not take", checkers_.size(), buffers);

  if (total("double_positive") != 0 || spec_.config.random_justify)
    Report::get().note("ODTU12 decision pairs in one slot: +2 then 0 %llu, 0 then +2 %llu, -1 then +2 %llu",
                       static_cast<unsigned long long>(total("pairs_pos2_zero")),
                       static_cast<unsigned long long>(total("pairs_zero_pos2")),
                       static_cast<unsigned long long>(total("pairs_neg_pos2")));

  for (const auto& entry : spec_.expect) {
    uint64_t value = total(entry.first);
    uint64_t low = entry.second.first;
    uint64_t high = entry.second.second;
    Report::get().note("total %s = %llu", entry.first.c_str(), static_cast<unsigned long long>(value));
    if (value < low || value > high)
      Report::get().fail("total %s is %llu, the case needs %llu to %llu", entry.first.c_str(),
                         static_cast<unsigned long long>(value), static_cast<unsigned long long>(low),
                         static_cast<unsigned long long>(high));
  }
}

// line lane faults

bool Harness::lane_step(const std::string& verb) {
  return verb == "marker_error" || verb == "lane_order" || verb == "lane_delay" || verb == "header_errors" ||
         verb == "expect_port";
}

// A fault that costs the port its alignment is booked like a line-receive
// reset, and every channel of the other ports that is in run must stay there.
void Harness::lane_disturbance(int port, const std::string& cause) {
  size_t p = static_cast<size_t>(port);
  drop_references(port);
  std::vector<int> affected;
  for (int t = 0; t < 4; ++t) affected.push_back(4 * port + t);
  guard_others(affected);
  expect_down_[p] = true;
  stop_tx_cycle_[p] = tx_cycle_;
  for (int t = 0; t < 4; ++t) {
    lanes_.watch_fill(4 * port + t);
    dpll_[4 * p + static_cast<size_t>(t)].went_down = false;
  }
  interrupt({port}, false, cause);
}

void Harness::begin_lane_step(const Step& step) {
  const auto& a = step.args;
  step_pending_ = 0;
  if (step.verb == "expect_port") {
    expect_port(parse_list(a[0], otn::kPorts), a[1] == "aligned", static_cast<uint32_t>(std::stoul(a[3])), step.line);
    return;
  }

  int port = parse_list(a[0], otn::kPorts).front();
  size_t p = static_cast<size_t>(port);
  LineClock& line = line_[p];
  std::string where = " on line " + std::to_string(step.line);
  if (!line.running) {
    Report::get().fail("%s (line %d): the clock of port %d does not run", step.verb.c_str(), step.line, port);
    aborted_ = true;
    return;
  }

  if (step.verb == "marker_error") {
    int lane = parse_list(a[1], otn::kLanes).front();
    otn::MarkerFault fault = a[2] == "missing" ? otn::MarkerFault::kMissing
                             : a[2] == "lane"  ? otn::MarkerFault::kLane
                                               : otn::MarkerFault::kSequence;
    int value = a.size() > 3 ? std::stoi(a[3], nullptr, 0) : 0;
    fault_port_ = port;
    faulty_markers_before_ = line.port->faulty_markers();
    line.port->corrupt_marker(lane, fault, value);
    lane_disturbance(port, "the marker error" + where);
    step_deadline_ = now_ + to_fs(300e-6);
  } else if (step.verb == "lane_order") {
    std::array<int, otn::kLanes> order{};
    for (size_t l = 0; l < otn::kLanes; ++l) order[l] = std::stoi(a[l + 1]);
    line.port->set_lane_order(order);
    if (order == std::array<int, otn::kLanes>{0, 1, 2, 3}) {
      interrupt_end({port}, false);
    } else {
      // the swapped words pass as data until the next marker row shows the fault
      lane_disturbance(port, "the lane order" + where);
      for (int t = 0; t < 4; ++t) channel_streams_[4 * p + static_cast<size_t>(t)]->allow_unknown_until_fill();
      port_streams_[p]->allow_unknown_until_fill();
    }
  } else if (step.verb == "lane_delay") {
    // The offsets change under a burst of random bits, so that the port meets
    // them out of lock and never with a held marker or in alignment. A port
    // whose channels are all down already is not expected to enter down again.
    bool running = false;
    for (int t = 0; t < 4; ++t) running = running || dpll_[4 * p + static_cast<size_t>(t)].state != 0;
    if (running) {
      lane_disturbance(port, "the lane delay" + where);
    } else {
      guard_others({4 * port, 4 * port + 1, 4 * port + 2, 4 * port + 3});
      interrupt({port}, false, "the lane delay" + where);
    }
    line.errors_until = now_ + to_fs(kDelayErrors);
    at(line.errors_until, [this, port]() { interrupt_end({port}, false); });
    for (int l = 0; l < otn::kLanes; ++l) line.port->delay_lane(l, std::stoi(a[static_cast<size_t>(l) + 1]));
  } else if (step.verb == "header_errors") {
    std::vector<int> lanes = parse_list(a[1], otn::kLanes);
    std::map<std::string, std::string> opt;
    for (size_t i = 2; i + 1 < a.size(); i += 2) opt[a[i]] = a[i + 1];
    int blocks = std::stoi(opt["blocks"]);
    double every = parse_time(opt["every"]);
    int count = std::stoi(opt["count"]);
    errored_planned_ += static_cast<uint64_t>(blocks) * static_cast<uint64_t>(count) * lanes.size();
    for (int k = 0; k < count; ++k)
      at(now_ + to_fs(k * every), [this, p, lanes, blocks]() {
        for (int lane : lanes) line_[p].port->header_errors(lane, blocks);
      });
  }
}

bool Harness::lane_step_done(const Step& step) {
  if (step.verb == "expect_port") return step_pending_ == 0;
  if (step.verb != "marker_error" || aborted_) return true;

  // the step ends once the faulty block has left the port, and fill is timed from there
  size_t p = static_cast<size_t>(fault_port_);
  const otn::LinePort& port = *line_[p].port;
  if (port.faulty_markers() == faulty_markers_before_ || line_[p].edge <= port.fault_edge() + otn::kBlockBits / 2) {
    if (now_ > step_deadline_) {
      Report::get().fail("marker_error (line %d): port %d sent no marker within 300 us", step.line, fault_port_);
      aborted_ = true;
    }
    return false;
  }
  Report::get().note("port %d: faulty marker sent at line edge %llu", fault_port_,
                     static_cast<unsigned long long>(port.fault_edge()));
  stop_tx_cycle_[p] = tx_cycle_;
  interrupt_end({fault_port_}, false);
  return true;
}

// Alignment of the listed ports as the case states it, and every other port
// that runs and was not disturbed since the counters were cleared fully up
// with no alarm. The losses are counted since that clear.
void Harness::expect_port(const std::vector<int>& ports, bool aligned, uint32_t losses, int line) {
  std::array<bool, otn::kPorts> listed{};
  std::array<bool, otn::kPorts> checked{};
  for (int p : ports) listed[static_cast<size_t>(p)] = true;
  for (int p = 0; p < otn::kPorts; ++p) {
    size_t port = static_cast<size_t>(p);
    checked[port] = line_[port].running && (listed[port] || !port_disturbed_[port]);
    if (listed[port] && !line_[port].running)
      Report::get().fail("expect_port (line %d): the clock of port %d does not run", line, p);
    if (!checked[port]) continue;

    bool up = listed[port] ? aligned : true;
    bool framed = up && (!listed[port] || losses == 0);
    bool trib = !spec_.config.mode_10g[port];
    uint32_t want_losses = listed[port] ? losses : 0;
    uint32_t mask = 0x7F | (framed ? (trib ? 0x180u : 0x80u) : 0u);
    uint32_t want = 0x3D | (up ? 0x40u : 0u) | (framed ? (trib ? 0x180u : 0x80u) : 0u);
    step_pending_ += 2;
    reg(false, kRegPortStatus + 4 * static_cast<uint32_t>(p), 0, [this, p, line, mask, want](uint32_t data, uint64_t,
                                                                                            uint64_t) {
      if ((data & mask) != want)
        Report::get().fail("port %d: PORT_STATUS %08x at line %d, expected %03x in bits %03x (clock present, out "
                           "of reset, four lanes locked%s)", p, data, line, want, mask,
                           want & 0x40 ? ", aligned" : ", not aligned");
      --step_pending_;
    });
    reg(false, kRegAlignLosses + 4 * static_cast<uint32_t>(p), 0, [this, p, line, want_losses](uint32_t data,
                                                                                              uint64_t, uint64_t) {
      if (data != want_losses)
        Report::get().fail("port %d: ALIGN_LOSSES reads %u at line %d, expected %u", p, data, line, want_losses);
      --step_pending_;
    });
  }

  step_pending_ += 3;
  reg(false, kRegPortAlarm, 0, [this, listed, checked, losses, aligned, line](uint32_t data, uint64_t, uint64_t) {
    for (int p = 0; p < otn::kPorts; ++p) {
      size_t port = static_cast<size_t>(p);
      if (!checked[port]) continue;
      uint32_t bits = (data >> p) & 0x1111;
      uint32_t want = clock_stopped_[port] ? 0x1 : 0x0;
      uint32_t free = fas_errors_planned(p) ? 0x100 : 0;
      if (listed[port] && losses > 0) {
        want |= 0x10;
        free |= 0x1100;
      } else if (listed[port] && !aligned) {
        free |= 0x1110;
      }
      if ((bits & ~free) != want)
        Report::get().fail("port %d: PORT_ALARM %04x at line %d, expected clock lost %d and alignment lost %d", p,
                           data, line, want & 1 ? 1 : 0, want & 0x10 ? 1 : 0);
    }
    --step_pending_;
  });
  reg(false, kRegChanAlarm, 0, [this, listed, checked, losses, aligned, line](uint32_t data, uint64_t, uint64_t) {
    for (int c = 0; c < otn::kChannels; ++c) {
      size_t port = static_cast<size_t>(c / 4);
      if (!checked[port]) continue;
      bool down = (data >> c) & 1;
      if (listed[port] && losses > 0 && !down)
        Report::get().fail("channel %d: CHAN_ALARM %08x at line %d shows no entry to down after the alignment loss",
                           c, data, line);
      if ((!listed[port] || (losses == 0 && aligned)) && down)
        Report::get().fail("channel %d: CHAN_ALARM %08x at line %d shows an entry to down on a port that kept its "
                           "alignment", c, data, line);
      if (((data >> (16 + c)) & 1) && !tx_reset_seen_)
        Report::get().fail("channel %d: CHAN_ALARM %08x at line %d shows a dropped bridge word", c, data, line);
    }
    --step_pending_;
  });
  reg(false, kRegFifoAlarm, 0, [this, line](uint32_t data, uint64_t, uint64_t) {
    if (data != 0) Report::get().fail("FIFO_ALARM %08x at line %d, an elastic FIFO overflowed or underflowed", data, line);
    --step_pending_;
  });
}

bool Harness::lane_total(const std::string& name, uint64_t* value) const {
  if (name != "faulty_markers" && name != "errored_headers") return false;
  *value = 0;
  for (const LineClock& line : line_)
    *value += name == "faulty_markers" ? line.port->faulty_markers() : line.port->errored_headers();
  return true;
}

void Harness::finish_lane_checks() {
  uint64_t sent = 0;
  lane_total("errored_headers", &sent);
  if (sent != errored_planned_)
    Report::get().fail("%llu errored headers sent, the case planned %llu", static_cast<unsigned long long>(sent),
                       static_cast<unsigned long long>(errored_planned_));
}

// mdio, phy reset, parity and trace registers

namespace {

constexpr uint32_t kRegParityAlarm = 0x020;
constexpr uint32_t kRegParityErrors = 0x03C;
constexpr uint32_t kRegTraceTrigEn = 0x40C;
constexpr uint32_t kRegMdioCmd = 0x828;
constexpr uint32_t kRegMdioStatus = 0x82C;
constexpr uint32_t kRegPhyCtrl = 0x830;

constexpr uint32_t kMdioBusy = 0x80000000u;
constexpr uint32_t kMdioFields = 0xFFE0FFFFu;     // bits 20:16 are reserved
constexpr uint64_t kMdioBusyLimit = 1000;          // eth_tx_clk cycles from the last MDC edge to a read still busy
constexpr double kMdioPoll = 4e-6;
constexpr double kMdioLimit = 200e-6;

#ifndef TB_PHY_RESET_CYCLES
#define TB_PHY_RESET_CYCLES 1250
#endif
constexpr uint64_t kPhyResetCycles = TB_PHY_RESET_CYCLES;
constexpr uint64_t kEthGap = 12;                   // idle bytes after every frame
constexpr uint64_t kPhyPulseLatency = 16;          // eth_tx_clk cycles allowed from the last gap cycle to the pulse

constexpr uint32_t kParityAhead = 256;             // words past the read pointer of the flipped word

uint32_t mdio_command(bool read, unsigned phy, unsigned reg, uint16_t data) {
  return (read ? 1u << 31 : 0u) | (phy & 31) << 26 | (reg & 31) << 21 | data;
}

using Stage = std::function<void(std::function<void()> next)>;

void run_stages(std::shared_ptr<std::vector<Stage>> stages, size_t index) {
  if (index >= stages->size()) return;
  (*stages)[index]([stages, index]() { run_stages(stages, index + 1); });
}

}  // namespace

// One frame: the MDIO_CMD write, then MDIO_STATUS read until it is idle. A
// read that leaves the device before the last MDC edge of the frame must show
// busy, and an idle one must come after it.
void Harness::mdio_frame(uint32_t command, std::function<void(uint32_t status)> done) {
  MdioCommand expected;
  expected.read = (command >> 31) != 0;
  expected.phy = (command >> 26) & 31;
  expected.reg = (command >> 21) & 31;
  expected.data = static_cast<uint16_t>(command);
  size_t index = mdio_phy_.frames().size() + mdio_phy_.pending();
  mdio_phy_.expect(expected);
  ++mdio_accepted_;
  mgmt_write({{kRegMdioCmd, command}}, "MDIO_CMD write");
  mdio_wait(index, done);
}

void Harness::mdio_wait(size_t index, std::function<void(uint32_t status)> done) {
  auto poll = std::make_shared<std::function<void()>>();
  int64_t start = now_;
  *poll = [this, poll, index, done, start]() {
    mgmt_read({kRegMdioStatus}, "MDIO_STATUS read", [this, poll, index, done, start](const eth::Reply& reply) {
      uint32_t status = reply.items[0];
      bool finished = mdio_phy_.frames().size() > index;
      if (!(status & kMdioBusy)) {
        if (!finished) Report::get().fail("MDIO_STATUS %08x shows no frame under way before the last MDC edge of frame %zu",
                                          status, index);
        std::function<void(uint32_t)> next = done;
        *poll = nullptr;
        if (next) next(status);
        return;
      }
      if (finished && eth_tx_cycle_ > mdio_phy_.frames()[index].last_rise + kMdioBusyLimit)
        Report::get().fail("MDIO_STATUS %08x still busy %llu eth_tx_clk cycles after the last MDC edge", status,
                           static_cast<unsigned long long>(eth_tx_cycle_ - mdio_phy_.frames()[index].last_rise));
      if (now_ - start > to_fs(kMdioLimit)) {
        Report::get().fail("MDIO frame %zu not finished within %.0f us", index, kMdioLimit * 1e6);
        *poll = nullptr;
        return;
      }
      ++step_pending_;
      at(now_ + to_fs(kMdioPoll), [this, poll]() {
        --step_pending_;
        if (*poll) (*poll)();
      });
    });
  };
  (*poll)();
}

void Harness::mdio_check() {
  auto stages = std::make_shared<std::vector<Stage>>();
  unsigned phy = mdio_phy_.address();
  unsigned absent = (phy + 4) & 31;
  uint16_t advertised = 0x0DE1;
  uint16_t pattern = static_cast<uint16_t>(random_() | 1);
  auto expect_value = [](const char* what, uint32_t value, uint32_t want) {
    if (value != want) Report::get().fail("%s reads %08x, expected %08x", what, value, want);
  };

  // reset values, before any frame
  if (mdio_accepted_ == 0)
    stages->push_back([this, expect_value](std::function<void()> next) {
      mgmt_read({kRegMdioCmd, kRegMdioStatus}, "MDIO registers at reset",
                [expect_value, next](const eth::Reply& reply) {
                  expect_value("MDIO_CMD", reply.items[0], 0);
                  expect_value("MDIO_STATUS", reply.items[1], 0);
                  next();
                });
    });

  // read of a read-only identifier
  stages->push_back([this, phy, expect_value](std::function<void()> next) {
    mdio_frame(mdio_command(true, phy, 2, 0), [expect_value, next](uint32_t status) {
      expect_value("MDIO_STATUS after a read of PHY register 2", status, MdioPhy::default_reg(2));
      next();
    });
  });

  // write with the reserved bits set, which must read back clear
  uint32_t write = mdio_command(false, phy, 4, advertised);
  stages->push_back([this, write, expect_value](std::function<void()> next) {
    mdio_frame(write | 0x001F0000u, [this, write, expect_value, next](uint32_t status) {
      expect_value("MDIO_STATUS after a write", status, MdioPhy::default_reg(2));
      mgmt_read({kRegMdioCmd}, "MDIO_CMD after a write", [expect_value, write, next](const eth::Reply& reply) {
        expect_value("MDIO_CMD", reply.items[0], write & kMdioFields);
        next();
      });
    });
  });
  stages->push_back([this, phy, advertised, expect_value](std::function<void()> next) {
    mdio_frame(mdio_command(true, phy, 4, 0), [expect_value, advertised, next](uint32_t status) {
      expect_value("MDIO_STATUS after a read of the written register", status, advertised);
      next();
    });
  });

  // a second write while the frame runs is ignored and MDIO_CMD keeps the first
  uint32_t first = mdio_command(false, phy, 17, pattern);
  uint32_t ignored = mdio_command(true, phy, 17, 0);
  stages->push_back([this, first, ignored, expect_value, pattern, advertised](std::function<void()> next) {
    size_t index = mdio_phy_.frames().size() + mdio_phy_.pending();
    mdio_phy_.expect({false, (first >> 26) & 31, (first >> 21) & 31, static_cast<uint16_t>(first)});
    ++mdio_accepted_;
    mgmt_write({{kRegMdioCmd, first}}, "MDIO_CMD write");
    mgmt_write({{kRegMdioCmd, ignored}}, "MDIO_CMD write during a frame", [this, index](const eth::Reply&) {
      if (mdio_phy_.frames().size() > index)
        Report::get().fail("the second MDIO_CMD write was answered after the frame it should meet had ended");
    });
    mgmt_read({kRegMdioCmd}, "MDIO_CMD after a write during a frame",
              [this, first, expect_value, index, pattern, advertised, next](const eth::Reply& reply) {
                expect_value("MDIO_CMD after a write during a frame", reply.items[0], first);
                mdio_wait(index, [this, expect_value, pattern, advertised, next](uint32_t status) {
                  expect_value("MDIO_STATUS after a write during a frame", status, advertised);
                  if (mdio_phy_.reg(17) != pattern)
                    Report::get().fail("PHY register 17 holds %04x after the write of %04x", mdio_phy_.reg(17),
                                       pattern);
                  next();
                });
              });
  });
  stages->push_back([this, phy, pattern, expect_value](std::function<void()> next) {
    mdio_frame(mdio_command(true, phy, 17, 0), [expect_value, pattern, next](uint32_t status) {
      expect_value("MDIO_STATUS after a read of register 17", status, pattern);
      next();
    });
  });

  // a PHY address where nothing answers reads all ones and takes no write
  stages->push_back([this, absent, expect_value](std::function<void()> next) {
    mdio_frame(mdio_command(true, absent, 17, 0), [expect_value, next](uint32_t status) {
      expect_value("MDIO_STATUS after a read of an absent PHY", status, 0xFFFF);
      next();
    });
  });
  stages->push_back([this, absent](std::function<void()> next) {
    mdio_frame(mdio_command(false, absent, 4, 0x1234), [next](uint32_t) { next(); });
  });
  stages->push_back([this, phy, advertised, expect_value](std::function<void()> next) {
    mdio_frame(mdio_command(true, phy, 4, 0), [this, expect_value, advertised, next](uint32_t status) {
      expect_value("MDIO_STATUS after a write to an absent PHY", status, advertised);
      if (mdio_phy_.pending() != 0 || mdio_phy_.frames().size() != mdio_accepted_)
        Report::get().fail("MDIO: %zu frames seen for %llu accepted commands", mdio_phy_.frames().size(),
                           static_cast<unsigned long long>(mdio_accepted_));
      next();
    });
  });
  run_stages(stages, 0);
}

// The PHY reset must follow the reply to the PHY_CTRL write, at the end of
// the gap after it, and last exactly PHY_RESET_CYCLES. Nothing is sent while
// it runs, because the PHY passes no frame in reset.
void Harness::phy_reset_check() {
  auto stages = std::make_shared<std::vector<Stage>>();
  unsigned phy = mdio_phy_.address();
  uint16_t advertised = 0x05E1;
  uint32_t pattern = static_cast<uint32_t>(random_());
  auto expect_value = [](const char* what, uint32_t value, uint32_t want) {
    if (value != want) Report::get().fail("%s reads %08x, expected %08x", what, value, want);
  };

  stages->push_back([this, pattern, expect_value](std::function<void()> next) {
    mgmt_write({{kRegScratch, pattern}}, "SCRATCH write");
    mgmt_read({kRegPhyCtrl}, "PHY_CTRL after the power-on pulse", [expect_value, next](const eth::Reply& reply) {
      expect_value("PHY_CTRL after the power-on pulse", reply.items[0], 0);
      next();
    });
  });
  stages->push_back([this, phy, advertised](std::function<void()> next) {
    mdio_frame(mdio_command(false, phy, 4, advertised), [this, phy, advertised, next](uint32_t) {
      mdio_frame(mdio_command(true, phy, 4, 0), [advertised, next](uint32_t status) {
        if ((status & 0xFFFF) != advertised)
          Report::get().fail("MDIO_STATUS %08x before the PHY reset, expected %04x", status, advertised);
        next();
      });
    });
  });

  // a write of 0 gives no pulse
  stages->push_back([this, expect_value](std::function<void()> next) {
    uint64_t before = phy_pulses_;
    mgmt_write({{kRegPhyCtrl, 0}}, "PHY_CTRL write of 0", [this, before, expect_value, next](const eth::Reply&) {
      ++step_pending_;
      at(now_ + to_fs(3 * static_cast<double>(kPhyResetCycles) / kEthClockHz), [this, before, expect_value, next]() {
        --step_pending_;
        if (phy_pulses_ != before) Report::get().fail("PHY reset pulse after a write of 0 to PHY_CTRL");
        mgmt_read({kRegPhyCtrl}, "PHY_CTRL after a write of 0", [expect_value, next](const eth::Reply& reply) {
          expect_value("PHY_CTRL after a write of 0", reply.items[0], 0);
          next();
        });
      });
    });
  });

  // two writes of 1 in one request give one pulse after the reply
  stages->push_back([this](std::function<void()> next) {
    uint64_t before = phy_pulses_;
    ++phy_pulses_expected_;
    mgmt_write({{kRegPhyCtrl, 1}, {kRegPhyCtrl, 1}}, "PHY_CTRL write of 1", [this, before, next](const eth::Reply& reply) {
      if (reply.attempts != 1) Report::get().fail("PHY_CTRL write answered after %u copies", reply.attempts);
      phy_pulse_wait(tx_last_dv_edge_, before, now_ + to_fs(200e-6), next);
    });
  });

  // the management domain is kept, and the PHY registers are back at their defaults
  stages->push_back([this, pattern, phy, expect_value](std::function<void()> next) {
    uint32_t last = mdio_command(true, phy, 4, 0);
    mgmt_read({kRegPhyCtrl, kRegMdioCmd, kRegScratch}, "registers after the PHY reset",
              [expect_value, pattern, last, next](const eth::Reply& reply) {
                expect_value("PHY_CTRL after the PHY reset pulse", reply.items[0], 0);
                expect_value("MDIO_CMD after the PHY reset pulse", reply.items[1], last);
                expect_value("SCRATCH after the PHY reset pulse", reply.items[2], pattern);
                next();
              });
  });
  stages->push_back([this, phy](std::function<void()> next) {
    mdio_frame(mdio_command(true, phy, 4, 0), [next](uint32_t status) {
      if ((status & 0xFFFF) != MdioPhy::default_reg(4))
        Report::get().fail("MDIO_STATUS %08x after the PHY reset, expected the default %04x of register 4", status,
                           MdioPhy::default_reg(4));
      next();
    });
  });
  run_stages(stages, 0);
}

void Harness::phy_pulse_wait(uint64_t reply_edge, uint64_t pulses_before, int64_t deadline, std::function<void()> done) {
  ++step_pending_;
  at(now_ + to_fs(1e-6), [this, reply_edge, pulses_before, deadline, done]() {
    --step_pending_;
    bool ended = phy_pulses_ > pulses_before && phy_released_;
    if (!ended && now_ < deadline) {
      phy_pulse_wait(reply_edge, pulses_before, deadline, done);
      return;
    }
    if (!ended) {
      Report::get().fail("no PHY reset pulse ended within 200 us of the PHY_CTRL write");
      return;
    }
    uint64_t gap_end = reply_edge + kEthGap;
    uint64_t length = phy_release_edge_ - phy_assert_edge_;
    Report::get().note("PHY reset asserted %llu eth_tx_clk cycles after the last byte of the reply, for %llu cycles",
                       static_cast<unsigned long long>(phy_assert_edge_ - reply_edge),
                       static_cast<unsigned long long>(length));
    if (phy_pulses_ != pulses_before + 1)
      Report::get().fail("%llu PHY reset pulses for one PHY_CTRL request",
                         static_cast<unsigned long long>(phy_pulses_ - pulses_before));
    if (phy_assert_edge_ < gap_end)
      Report::get().fail("PHY reset asserted at eth_tx_clk cycle %llu, before the last cycle %llu of the gap after its reply",
                         static_cast<unsigned long long>(phy_assert_edge_), static_cast<unsigned long long>(gap_end));
    else if (phy_assert_edge_ > gap_end + kPhyPulseLatency)
      Report::get().fail("PHY reset asserted %llu eth_tx_clk cycles after the gap behind its reply",
                         static_cast<unsigned long long>(phy_assert_edge_ - gap_end));
    if (length != kPhyResetCycles)
      Report::get().fail("PHY reset pulse of %llu eth_tx_clk cycles, expected %llu", static_cast<unsigned long long>(length),
                         static_cast<unsigned long long>(kPhyResetCycles));

    // no second pulse follows
    ++step_pending_;
    uint64_t pulses = phy_pulses_;
    at(now_ + to_fs(3 * static_cast<double>(kPhyResetCycles) / kEthClockHz), [this, pulses, done]() {
      --step_pending_;
      if (phy_pulses_ != pulses) Report::get().fail("a second PHY reset pulse followed the first");
      done();
    });
  });
}

// A parity bit of one word that the FIFO has yet to read is flipped in the
// memory, so the word reaches the client lane unchanged and only the check
// sees the error.
bool Harness::parity_flip(int channel) {
  std::string buffer;
  for (const Checker& checker : checkers_)
    if (checker.kind == "chan_buffer" && checker.index == channel) buffer = checker.path.substr(0, checker.path.rfind('.'));
  auto find = [this](std::string scope, const char* name) -> VerilatedVar* {
    const VerilatedScope* found = context_->scopeFind(scope.c_str());
    if (!found) {
      std::string escaped;
      for (char ch : scope) escaped += ch == '[' ? std::string("__BRA__") : ch == ']' ? std::string("__KET__") : std::string(1, ch);
      found = context_->scopeFind(escaped.c_str());
    }
    return found ? found->varFind(name) : nullptr;
  };
  VerilatedVar* storage = buffer.empty() ? nullptr : find(buffer + ".memory", "storage");
  VerilatedVar* read = buffer.empty() ? nullptr : find(buffer, "rd_addr");
  VerilatedVar* count = buffer.empty() ? nullptr : find(buffer, "count");
  if (!storage || !read || !count || storage->vltype() != VLVT_UINT64 || storage->udims() != 1 ||
      storage->elements(1) != 2048 || read->vltype() != VLVT_UINT16 || count->vltype() != VLVT_UINT16) {
    Report::get().fail("parity_error: no public elastic FIFO memory and pointers of channel %d (%s)", channel,
                       buffer.empty() ? "no chan_buffer checker" : buffer.c_str());
    return false;
  }
  uint32_t fill = *static_cast<uint16_t*>(count->datap());
  uint32_t address = (*static_cast<uint16_t*>(read->datap()) + kParityAhead) & 2047;
  if (dpll_[static_cast<size_t>(channel)].state != 2 || fill <= kParityAhead) {
    Report::get().fail("parity_error: channel %d is not in run with more than %u words (fill %u)", channel, kParityAhead,
                       fill);
    return false;
  }
  uint64_t* words = static_cast<uint64_t*>(storage->datap());
  words[address] ^= 1ull << (32 + parity_flips_ % 4);
  ++parity_flips_;
  ++parity_expected_[static_cast<size_t>(channel)];
  parity_core_resets_ = domains_[kCore].count;
  return true;
}

void Harness::parity_inject(int channel, int count) {
  for (int k = 0; k < count; ++k) {
    ++step_pending_;
    at(now_ + to_fs(5e-6 * (k + 1)), [this, channel]() {
      --step_pending_;
      parity_flip(channel);
    });
  }
  // a flipped word is read about 26 us later, 256 words at 9.8 Mword/s
  ++step_pending_;
  at(now_ + to_fs(5e-6 * (count + 1) + 40e-6), [this]() { --step_pending_; });
}

// the sticky bits clear one at a time, and a write of any value clears the count
void Harness::parity_check() {
  uint32_t mask = 0;
  uint32_t total = 0;
  for (int c = 0; c < otn::kChannels; ++c) {
    mask |= parity_expected_[static_cast<size_t>(c)] ? 1u << c : 0;
    total += static_cast<uint32_t>(parity_expected_[static_cast<size_t>(c)]);
  }
  uint32_t lowest = mask & (~mask + 1);
  auto expect_value = [](const char* what, uint32_t value, uint32_t want) {
    if (value != want) Report::get().fail("%s reads %08x, expected %08x", what, value, want);
  };
  mgmt_read({kRegParityAlarm, kRegParityErrors}, "parity registers", [expect_value, mask, total](const eth::Reply& reply) {
    expect_value("PARITY_ALARM", reply.items[0], mask);
    expect_value("PARITY_ERRORS", reply.items[1], total);
  });
  mgmt_write({{kRegParityAlarm, lowest}}, "PARITY_ALARM clear of one bit");
  mgmt_read({kRegParityAlarm, kRegParityErrors}, "parity registers after one alarm bit is cleared",
            [expect_value, mask, lowest, total](const eth::Reply& reply) {
              expect_value("PARITY_ALARM after a write of its lowest bit", reply.items[0], mask & ~lowest);
              expect_value("PARITY_ERRORS after the alarm write", reply.items[1], total);
            });
  mgmt_write({{kRegParityErrors, 0x5A5A5A5A}}, "PARITY_ERRORS clear");
  mgmt_read({kRegParityErrors}, "PARITY_ERRORS after its clear", [expect_value](const eth::Reply& reply) {
    expect_value("PARITY_ERRORS after a write", reply.items[0], 0);
  });
  mgmt_write({{kRegParityAlarm, 0xFFFFFFFF}}, "PARITY_ALARM clear");
  mgmt_read({kRegParityAlarm}, "PARITY_ALARM after its clear", [expect_value](const eth::Reply& reply) {
    expect_value("PARITY_ALARM after a write of ones", reply.items[0], 0);
  });
  parity_expected_.fill(0);
}

// read by every case at the end
void Harness::final_registers() {
  uint32_t mask = 0;
  uint32_t total = 0;
  if (parity_core_resets_ == domains_[kCore].count)
    for (int c = 0; c < otn::kChannels; ++c) {
      mask |= parity_expected_[static_cast<size_t>(c)] ? 1u << c : 0;
      total += static_cast<uint32_t>(parity_expected_[static_cast<size_t>(c)]);
    }
  final_pending_ += 2;
  reg(false, kRegParityAlarm, 0, [this, mask](uint32_t data, uint64_t, uint64_t) {
    if (data != mask) Report::get().fail("PARITY_ALARM %08x at the end, expected %08x", data, mask);
    --final_pending_;
  });
  reg(false, kRegParityErrors, 0, [this, total](uint32_t data, uint64_t, uint64_t) {
    if (data != total) Report::get().fail("PARITY_ERRORS %u at the end, expected %u", data, total);
    --final_pending_;
  });
  final_checks_.push_back([this]() {
    if (mdio_phy_.pending() != 0 || mdio_phy_.frames().size() != mdio_accepted_)
      Report::get().fail("MDIO: %zu frames seen for %llu accepted commands", mdio_phy_.frames().size(),
                         static_cast<unsigned long long>(mdio_accepted_));
    if (phy_pulses_ != phy_pulses_expected_)
      Report::get().fail("%llu PHY reset pulses after power-on, the case asked for %llu",
                         static_cast<unsigned long long>(phy_pulses_),
                         static_cast<unsigned long long>(phy_pulses_expected_));
  });
}

// Reset values, reserved bits, read-only registers and the status shadow.
// The capture at the end starts and triggers in one write, so it stops after
// its 64 post-trigger words with the trigger at word 0.
void Harness::trace_registers_check() {
  auto stages = std::make_shared<std::vector<Stage>>();
  std::vector<uint32_t> addresses;
  for (uint32_t address = kRegTraceCtrl; address <= kRegTraceGapAddr; address += 4) addresses.push_back(address);
  addresses.push_back(0x430);
  addresses.push_back(0x4FC);
  auto check_all = [addresses](const char* what, const std::vector<uint32_t>& want) {
    return [addresses, what, want](const eth::Reply& reply) {
      for (size_t i = 0; i < addresses.size(); ++i)
        if (reply.items[i] != want[i])
          Report::get().fail("%s: register %03x reads %08x, expected %08x", what, addresses[i], reply.items[i], want[i]);
    };
  };
  const std::vector<uint32_t> defaults = {0, 0, 0xFFFF, 0x1, kStatusSdramReady, 0, 0, 0, 0x00800000, 0, 1, 0, 0, 0};

  stages->push_back([this, addresses, check_all, defaults](std::function<void()> next) {
    mgmt_read(addresses, "trace registers at reset", [check_all, defaults, next](const eth::Reply& reply) {
      check_all("trace registers at reset", defaults)(reply);
      next();
    });
  });

  // ones everywhere but TRACE_CMD, then zeros
  stages->push_back([this, addresses, check_all](std::function<void()> next) {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (uint32_t address : addresses) writes.push_back({address, address == kRegTraceCmd ? 0u : 0xFFFFFFFFu});
    mgmt_write(writes, "trace registers written with ones");
    mgmt_read(addresses, "trace registers after ones", [check_all, next](const eth::Reply& reply) {
      check_all("trace registers after ones",
                {0x31, 0, 0xFFFF, 0xFF, kStatusSdramReady, 0, 0, 0, 0xFFFFFFFF, 0, 1, 0, 0, 0})(reply);
      next();
    });
  });
  stages->push_back([this, addresses, check_all](std::function<void()> next) {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (uint32_t address : addresses) writes.push_back({address, 0});
    mgmt_write(writes, "trace registers written with zeros");
    mgmt_read(addresses, "trace registers after zeros", [check_all, next](const eth::Reply& reply) {
      check_all("trace registers after zeros", {0, 0, 0, 0x1, kStatusSdramReady, 0, 0, 0, 0, 0, 1, 0, 0, 0})(reply);
      next();
    });
  });

  // a capture, then the shadow before and after a read of TRACE_STATUS
  stages->push_back([this](std::function<void()> next) {
    mgmt_write({{kRegTraceCtrl, 0}, {kRegTraceChanMask, 0xFFFF}, {kRegTraceTrigEn, 1}, {kRegTracePostCount, 64}},
               "trace setup");
    trace_command(kTraceStart | kTraceTrigger, "trace start and trigger");
    ++step_pending_;
    at(now_ + to_fs(100e-6), [this, next]() {
      --step_pending_;
      mgmt_read({kRegTraceStopAddr, kRegTraceTrigAddr, kRegTraceWritten, kRegTraceGapAddr}, "trace shadow before a status read",
                [next](const eth::Reply& reply) {
                  for (size_t i = 0; i < 4; ++i)
                    if (reply.items[i] != 0)
                      Report::get().fail("trace register %03x reads %08x before TRACE_STATUS is read, expected the "
                                         "shadow of the last status read (0)", kRegTraceStopAddr + 4 * static_cast<uint32_t>(i),
                                         reply.items[i]);
                  next();
                });
    });
  });
  stages->push_back([this](std::function<void()> next) {
    mgmt_read({kRegTraceStatus, kRegTraceStopAddr, kRegTraceTrigAddr, kRegTraceWritten, kRegTraceGapAddr, kRegTraceLost},
              "trace status after a started and triggered capture", [next](const eth::Reply& reply) {
                const std::vector<uint32_t> want = {kStatusStopped | kStatusTriggered | kStatusSdramReady, 64, 0, 64, 0, 0};
                for (size_t i = 0; i < want.size(); ++i)
                  if ((i == 0 ? reply.items[i] & 0xFFF : reply.items[i]) != want[i])
                    Report::get().fail("after a start and trigger with TRACE_POST_COUNT 64, item %zu reads %08x, expected %08x",
                                       i, reply.items[i], want[i]);
                next();
              });
  });
  run_stages(stages, 0);
}

// After a core reset the trace registers are back at reset and the shadow
// reads zero until TRACE_STATUS is read, while the capture record is kept.
// A read of TRACE_STATUS and the shadow held over a core reset is taken in
// the first cycle after it, before a status snapshot of the reset core can
// have arrived (interface reference, section "Trace registers"). No capture
// ran before, so the trace unit has no address, count or gap to report: the
// shadow reads zero, and the status holds at most the SDRAM ready bit.
void Harness::trace_read_after_core_reset(const eth::Reply& reply) {
  if (reply.items.size() != kTraceHeldReads.size()) {
    Report::get().fail("trace read behind the reset write returned %zu items", reply.items.size());
    return;
  }
  if (reply.items[0] != 0 && reply.items[0] != kStatusSdramReady)
    Report::get().fail("TRACE_STATUS read in the first cycle after a core reset, with no capture before it, reads "
                       "%08x, expected 0 or SDRAM ready alone", reply.items[0]);
  for (size_t i = 1; i < kTraceHeldReads.size(); ++i)
    if (reply.items[i] != 0)
      Report::get().fail("trace register %03x reads %08x after a TRACE_STATUS read in the first cycle after a core "
                         "reset, with no capture before it, expected 0", kTraceHeldReads[i], reply.items[i]);
  Report::get().note("trace status read held over the core reset: TRACE_STATUS %08x, shadow %08x %08x %08x %08x",
                     reply.items[0], reply.items[1], reply.items[2], reply.items[3], reply.items[4]);
}

void Harness::trace_shadow_check() {
  mgmt_read({kRegTraceStopAddr, kRegTraceTrigAddr, kRegTraceWritten, kRegTraceGapAddr}, "trace shadow after a core reset",
            [](const eth::Reply& reply) {
              for (size_t i = 0; i < 4; ++i)
                if (reply.items[i] != 0)
                  Report::get().fail("trace register %03x reads %08x after a core reset, before any TRACE_STATUS read",
                                     kRegTraceStopAddr + 4 * static_cast<uint32_t>(i), reply.items[i]);
            });
  mgmt_read({kRegTraceCtrl, kRegTraceChanMask, kRegTraceTrigEn, kRegTracePostCount, kRegTraceStatus, kRegTraceStopAddr,
             kRegTraceTrigAddr, kRegTraceWritten, kRegTraceGapAddr},
            "trace registers after a core reset", [](const eth::Reply& reply) {
              const std::vector<uint32_t> want = {0, 0xFFFF, 0x1, 0x00800000,
                                                  kStatusStopped | kStatusTriggered | kStatusSdramReady, 64, 0, 64, 0};
              for (size_t i = 0; i < want.size(); ++i)
                if (reply.items[i] != want[i])
                  Report::get().fail("after a core reset, trace item %zu reads %08x, expected %08x (the kept capture "
                                     "of 64 words)", i, reply.items[i], want[i]);
            });

  // a trigger after the stop does nothing, and a start and stop in one write stop at word 0
  trace_command(kTraceTrigger, "trace trigger after the stop");
  ++step_pending_;
  at(now_ + to_fs(20e-6), [this]() {
    --step_pending_;
    mgmt_read({kRegTraceStatus, kRegTraceStopAddr, kRegTraceWritten}, "trace status after a trigger with no capture",
              [](const eth::Reply& reply) {
                if ((reply.items[0] & 0xFFF) != (kStatusStopped | kStatusTriggered | kStatusSdramReady) ||
                    reply.items[1] != 64 || reply.items[2] != 64)
                  Report::get().fail("a trigger after the stop changed the trace status to %08x, stop %06x, written %u",
                                     reply.items[0], reply.items[1], reply.items[2]);
              });
    trace_command(kTraceStart | kTraceStop, "trace start and stop");
    ++step_pending_;
    at(now_ + to_fs(50e-6), [this]() {
      --step_pending_;
      mgmt_read({kRegTraceStatus, kRegTraceStopAddr, kRegTraceWritten}, "trace status after a start and stop",
                [](const eth::Reply& reply) {
                  if ((reply.items[0] & 0xFFF) != (kStatusStopped | kStatusSdramReady) || reply.items[1] != 0 ||
                      reply.items[2] != 0)
                    Report::get().fail("after a start and stop in one write, TRACE_STATUS %08x, stop %06x, written %u, "
                                       "expected stopped at word 0", reply.items[0], reply.items[1], reply.items[2]);
                });
    });
  });
}

// trace_arm ENABLES MASK POST starts an event capture with those settings
void Harness::trace_arm(const std::vector<std::string>& args) {
  uint32_t enables = static_cast<uint32_t>(std::stoul(args[0], nullptr, 0));
  uint32_t mask = static_cast<uint32_t>(std::stoul(args[1], nullptr, 0));
  trace_armed_post_ = static_cast<uint32_t>(std::stoul(args[2], nullptr, 0));
  trace_arm_disagree_ = total("disagree");
  trace_arm_invalid_ = total("invalid");
  slips_.set_trace_mask(mask);
  mgmt_write({{kRegTraceCtrl, 0}, {kRegTraceChanMask, mask}, {kRegTraceTrigEn, enables},
              {kRegTracePostCount, trace_armed_post_}}, "trace setup");
  mgmt_read({kRegTraceChanMask, kRegTraceTrigEn}, "trace setup read back", [mask, enables](const eth::Reply& reply) {
    if (reply.items[0] != (mask & 0xFFFF) || reply.items[1] != ((enables & 0xFE) | 1))
      Report::get().fail("TRACE_CHAN_MASK %08x and TRACE_TRIG_EN %08x after writes of %08x and %08x", reply.items[0],
                         reply.items[1], mask, enables);
  });
  trace_command(kTraceStart, "trace start");
}

// trace_expect running [disagree] [invalid], or trace_expect triggered INDEX
void Harness::trace_expect(const std::vector<std::string>& args) {
  bool running = args[0] == "running";
  int source = running ? -1 : std::stoi(args[1]);
  for (size_t i = 1; running && i < args.size(); ++i) {
    uint64_t seen = args[i] == "disagree" ? total("disagree") - trace_arm_disagree_ : total("invalid") - trace_arm_invalid_;
    if (seen == 0) Report::get().fail("trace_expect: no %s event came while the capture ran", args[i].c_str());
  }
  uint32_t post = trace_armed_post_;
  mgmt_read({kRegTraceStatus, kRegTraceStopAddr, kRegTraceTrigAddr, kRegTraceWritten},
            "trace status", [running, source, post](const eth::Reply& reply) {
              uint32_t status = reply.items[0];
              uint32_t stop = reply.items[1];
              uint32_t trigger = reply.items[2];
              uint32_t written = reply.items[3];
              Report::get().note("trace status %08x, stop %06x, trigger %06x, written %u", status, stop, trigger, written);
              if (running) {
                if ((status & 0xFFF) != (kStatusRunning | kStatusSdramReady))
                  Report::get().fail("TRACE_STATUS %08x, expected a capture running without a trigger, and the "
                                     "flags and source index of the last capture cleared by the start", status);
                return;
              }
              if ((status & (kStatusRunning | kStatusTriggered | kStatusStopped)) != (kStatusTriggered | kStatusStopped))
                Report::get().fail("TRACE_STATUS %08x, expected a capture triggered and stopped", status);
              if (static_cast<int>((status >> 8) & 0xF) != source)
                Report::get().fail("TRACE_STATUS %08x gives trigger source %u, expected %d", status, (status >> 8) & 0xF,
                                   source);
              if (((stop - trigger) & (kTraceWords - 1)) != (post & (kTraceWords - 1)))
                Report::get().fail("TRACE_STOP_ADDR %06x is %u words past TRACE_TRIG_ADDR %06x, TRACE_POST_COUNT %u",
                                   stop, (stop - trigger) & (kTraceWords - 1), trigger, post);
              bool wrapped = (status & kStatusWrapped) != 0;
              if (wrapped ? written % kTraceWords != stop : written != stop)
                Report::get().fail("TRACE_WRITTEN %u with the stop at %06x", written, stop);
            });
}

// A line-receive reset of the captured port leaves one gap. The words before
// TRACE_GAP_ADDR are one run of line data, zeros fill the rest of the command
// that the reset emptied, and the words after them are a later run.
void Harness::trace_check_gap() {
  mgmt_read({kRegTraceStatus, kRegTraceStopAddr, kRegTraceTrigAddr, kRegTraceWritten, kRegTraceGapAddr},
            "trace status after a gap", [this](const eth::Reply& reply) {
    raw_log_.stop();
    uint32_t status = reply.items[0];
    uint32_t stop = reply.items[1];
    uint32_t written = reply.items[3];
    uint32_t gap = reply.items[4];
    Report::get().note("raw trace with a gap: status %08x, stop %06x, written %u, gap %06x", status, stop, written, gap);
    if ((status & (kStatusRunning | kStatusStopped | kStatusGap | kStatusWrapped)) != (kStatusStopped | kStatusGap)) {
      Report::get().fail("TRACE_STATUS %08x after a line-receive reset of the captured port, expected stopped with "
                         "the gap bit and no wrap", status);
      return;
    }
    if (written != stop || gap == 0 || gap >= stop) {
      Report::get().fail("TRACE_GAP_ADDR %06x with TRACE_STOP_ADDR %06x and TRACE_WRITTEN %u", gap, stop, written);
      return;
    }
    std::vector<uint32_t> image(stop);
    for (uint32_t k = 0; k < stop; ++k) image[k] = sdram_model_->peek(sdram_index(k));

    std::vector<uint32_t> before(image.begin(), image.begin() + gap);
    int64_t first = raw_log_.locate(before);
    std::string error;
    if (first < 0 || raw_log_.compare(before, first, &error) != 0) {
      Report::get().fail("the %u words before TRACE_GAP_ADDR are not one run of line data %s", gap, error.c_str());
      return;
    }
    trace_words_checked_ += gap;
    uint32_t resume = gap;
    while (resume < stop && image[resume] == 0) ++resume;
    if (resume - gap > kTraceChunk)
      Report::get().fail("%u zero words from TRACE_GAP_ADDR %06x", resume - gap, gap);
    std::vector<uint32_t> after(image.begin() + resume, image.end());
    int64_t second = raw_log_.locate(after);
    error.clear();
    // where the data after the reset does begin, for the report
    for (uint32_t skip = 1; second < 0 && skip < kTraceChunk && resume + skip < stop; ++skip) {
      std::vector<uint32_t> rest(image.begin() + resume + skip, image.end());
      if (raw_log_.locate(rest) >= 0) {
        uint32_t zeros = 0;
        for (uint32_t k = resume; k < resume + skip; ++k) zeros += image[k] == 0;
        Report::get().note("raw gap: one run of line data from word %06x, after %u words of which %u are zero",
                           resume + skip, skip, zeros);
        break;
      }
    }
    if (after.empty() || second < 0 || raw_log_.compare(after, second, &error) != 0) {
      Report::get().fail("the %zu words after the gap are not one run of line data %s", after.size(), error.c_str());
      return;
    }
    if (second <= first + 4 * static_cast<int64_t>(gap))
      Report::get().fail("the words after the gap lie before the end of the words ahead of it in the line data");
    Report::get().note("raw gap: %u words, %u zero words, %zu words after it, %lld line cycles left out", gap,
                       resume - gap, after.size(), static_cast<long long>((second - first) / 2 - 2 * gap));
    trace_words_checked_ += after.size();
  });
}

// frame slips made on the line, the slip registers and trigger source 6

void Harness::slip_step(const Step& step) {
  const auto& a = step.args;
  step_pending_ = 0;
  if (step.verb == "wait_slips") {
    step_deadline_ = now_ + to_fs(parse_time(a[0]));
    return;
  }
  if (step.verb == "expect_slips") {
    uint32_t count = static_cast<uint32_t>(std::stoul(a[2], nullptr, 0));
    bool check_last = a.size() > 3;
    int value = check_last ? std::stoi(a[4], nullptr, 0) : 0;
    bool odu2 = a.back() == "odu2";
    slips_.expect(parse_list(a[0], otn::kChannels), count, check_last, last_slip_value(value, odu2), step.line);
    return;
  }
  if (step.verb == "clear_slips") {
    slips_.clear(parse_list(a[0], otn::kChannels));
    return;
  }
  if (step.verb == "trace_enable") {
    uint32_t enables = static_cast<uint32_t>(std::stoul(a[0], nullptr, 0));
    uint32_t mask = static_cast<uint32_t>(std::stoul(a[1], nullptr, 0));
    slips_.set_trace_mask(mask);
    mgmt_write({{kRegTraceChanMask, mask}, {kRegTraceTrigEn, enables}}, "trace trigger setup");
    mgmt_read({kRegTraceChanMask, kRegTraceTrigEn}, "trace trigger setup read back",
              [mask, enables](const eth::Reply& reply) {
                if (reply.items[0] != (mask & 0xFFFF) || reply.items[1] != ((enables & 0xFE) | 1))
                  Report::get().fail("TRACE_CHAN_MASK %08x and TRACE_TRIG_EN %08x after writes of %08x and %08x",
                                     reply.items[0], reply.items[1], mask, enables);
              });
    return;
  }
  if (step.verb == "expect_slip_cause") {
    slip_cause_check(step.line);
    return;
  }

  // slip odtu|odu1 CHANNEL BYTES [copies M], or slip odu2 PORT BYTES
  bool odu2 = a[0] == "odu2";
  int target = parse_list(a[1], odu2 ? otn::kPorts : otn::kChannels).front();
  int p = odu2 ? target : target / 4;
  size_t port = static_cast<size_t>(p);
  int bytes = std::stoi(a[2], nullptr, 0);
  int frame = spec_.config.geometry.frame_bytes();
  std::string cause = "the " + a[0] + " slip of line " + std::to_string(step.line);
  std::string spared = cause + ", which does not reach it";
  if (!line_[port].running || bytes <= -frame || bytes >= frame || (!odu2 && spec_.config.mode_10g[port])) {
    Report::get().fail("slip (line %d): port %d needs its clock, tributary mode for an ODU1 slip, and the bytes "
                       "below one frame", step.line, p);
    aborted_ = true;
    return;
  }
  otn::LinePort& line = *line_[port].port;
  if (odu2) {
    line.shift_odu2(bytes);
    slips_.planned(otn::kChannels + p);
    std::vector<int> affected;
    for (int t = 0; t < 4; ++t) affected.push_back(4 * p + t);
    guard_others(affected, spared);
    disturb_port_frames(p, cause);
    return;
  }
  if (a[0] == "odtu")
    line.transmitter().add_odtu_slip(target, bytes, static_cast<uint8_t>(a.size() == 5 ? std::stoi(a[4], nullptr, 0) : 3));
  else
    line.transmitter().shift_odu1(target, bytes);
  slips_.planned(target);
  guard_others({target}, spared);
  disturb_channel_frame(target, cause);
  // a channel that an earlier step took out of run has gone down already
  dpll_[static_cast<size_t>(target)].went_down = dpll_[static_cast<size_t>(target)].state != 2;
}

bool Harness::slip_step_done(const Step& step) {
  const auto& a = step.args;
  if (step.verb == "wait_slips") {
    if (slips_.settled(nullptr)) return true;
    if (now_ > step_deadline_) {
      std::string missing;
      slips_.settled(&missing);
      Report::get().fail("wait_slips (line %d): still waiting after %s for the%s", step.line, a[0].c_str(),
                         missing.c_str());
      aborted_ = true;
    }
    return false;
  }
  if (step.verb == "slip" && a[0] == "odtu") {
    int c = parse_list(a[1], otn::kChannels).front();
    otn::LinePort& line = *line_[static_cast<size_t>(c / 4)].port;
    if (line.transmitter().odtu_slip_pending(c)) {
      if (now_ > step_start_ + to_fs(2e-3)) {
        Report::get().fail("slip odtu (line %d): no justification of channel %d allowed %s bytes within 2 ms",
                           step.line, c, a[2].c_str());
        aborted_ = true;
      }
      return false;
    }
    if (line.slip_causes().empty()) return true;
    const otn::PortTransmitter::OdtuSlip& sent = line.slip_causes().back().slip;
    Report::get().note("channel %d: ODTU12 JC copies %x carry %u for the %u sent, in ODU2 frame %llu", c, sent.copies,
                       sent.voted, sent.sent, static_cast<unsigned long long>(sent.frame));
    return true;
  }
  return step_pending_ == 0 && slips_.idle() && reg_idle();
}

void Harness::slip_cause_check(int line) {
  RawImage image;
  image.status = trace_status_[0];
  image.stop = trace_status_[1] % kTraceWords;
  image.trigger = trace_status_[2] % kTraceWords;
  image.post = trace_post_;
  image.words = kTraceWords;
  image.first_edge = raw_image_first_edge_;
  image.end_edge = raw_image_end_edge_;
  slips_.check_cause(line_[static_cast<size_t>(trace_port_)].port->slip_causes(), image, line);
}

void Harness::summary(double wall) {
  uint64_t bytes = 0;
  int clients = 0;
  for (int p = 0; p < otn::kPorts; ++p) {
    size_t port = static_cast<size_t>(p);
    if (spec_.config.mode_10g[port]) {
      bytes += port_streams_[port]->compared();
      clients += port_streams_[port]->compared() > 0;
    } else {
      for (int t = 0; t < 4; ++t) {
        bytes += channel_streams_[4 * port + static_cast<size_t>(t)]->compared();
        clients += channel_streams_[4 * port + static_cast<size_t>(t)]->compared() > 0;
      }
    }
  }
  uint64_t samples = 0;
  for (const ChannelDpll& channel : dpll_) samples += channel.compared;
  uint64_t failures = Report::get().failures();
  std::printf("%s %s sim %.0f us wall %.1f s clients %d bytes %llu decisions %llu justifications %llu "
              "dpll %llu requests %llu failures %llu\n",
              failures == 0 ? "PASS" : "FAIL", spec_.name.c_str(), static_cast<double>(now_) / 1e9, wall, clients,
              static_cast<unsigned long long>(bytes), static_cast<unsigned long long>(total("decisions")),
              static_cast<unsigned long long>(total("justifications")), static_cast<unsigned long long>(samples),
              static_cast<unsigned long long>(host_->counters().frames_sent), static_cast<unsigned long long>(failures));
}

int Harness::run(double wall_limit) {
  auto start = std::chrono::steady_clock::now();
  int64_t limit = to_fs(spec_.limit);
  uint64_t iterations = 0;

  while (!finished_) {
    int64_t next = INT64_MAX;
    int which = -1;
    for (int p = 0; p < otn::kPorts; ++p) {
      const LineClock& line = line_[static_cast<size_t>(p)];
      if (line.running && line.next < next) {
        next = line.next;
        which = p;
      }
    }
    if (core_.next < next) {
      next = core_.next;
      which = 4;
    }
    if (tx_.running && tx_.next < next) {
      next = tx_.next;
      which = 5;
    }
    if (sdram_.next < next) {
      next = sdram_.next;
      which = 7;
    }
    if (eth_rx_.next < next) {
      next = eth_rx_.next;
      which = 8;
    }
    if (eth_tx_.next < next) {
      next = eth_tx_.next;
      which = 9;
    }
    if (!actions_.empty() && actions_.begin()->first <= next) {
      next = actions_.begin()->first;
      which = 6;
    }

    if (next > limit) {
      Report::get().fail("simulated time limit %.0f us reached in step %zu of %zu", spec_.limit * 1e6, step_index_ + 1,
                         spec_.steps.size());
      break;
    }
    now_ = next;
    Report::get().set_time(static_cast<double>(now_) / kFemto, core_cycle_);

    if (which < 4) {
      line_edge(which);
    } else if (which == 4) {
      core_edge();
    } else if (which == 5) {
      tx_edge();
    } else if (which == 7) {
      sdram_edge();
    } else if (which == 8) {
      eth_rx_edge();
    } else if (which == 9) {
      eth_tx_edge();
    } else {
      auto action = std::move(actions_.begin()->second);
      actions_.erase(actions_.begin());
      action();
    }

    if ((++iterations & 0xFFFF) == 0) {
      double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      if (wall_limit > 0 && wall > wall_limit) {
        Report::get().fail("wall-clock limit of %.0f s reached in step %zu", wall_limit, step_index_ + 1);
        break;
      }
    }
  }

  dut_->final();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  summary(wall);
  return Report::get().failures() == 0 ? 0 : 1;
}

}  // namespace tb

// calls from the bound checkers

int tb_register(const char* kind, const char* path) { return tb::harness->register_checker(kind, path); }
void tb_fail(int id, const char* what, int lane, int value) { tb::harness->checker_fail(id, what, lane, value); }
void tb_window(int id, int lane, int armed) { tb::harness->window(id, lane, armed); }
void tb_chan_state(int id, int state, int follow, int f_nominal, int kp, int ki) {
  tb::harness->chan_state(id, state, follow, static_cast<uint32_t>(f_nominal), static_cast<uint32_t>(kp),
                          static_cast<uint32_t>(ki));
}
void tb_dpll_sample(int id, int fill, int freq, int locked, int f_nominal, int kp, int ki) {
  tb::harness->dpll_sample(id, fill, static_cast<uint32_t>(freq), locked, static_cast<uint32_t>(f_nominal),
                           static_cast<uint32_t>(kp), static_cast<uint32_t>(ki));
}
void tb_bridge_drop(int id) { tb::harness->bridge_drop(id); }
void tb_resets(int core_rst_n, int rx_rst_n, int tx_rst_n, int sdram_rst_n, int eth_rx_rst_n, int eth_tx_rst_n,
               int clock_present) {
  tb::harness->resets(core_rst_n, rx_rst_n, tx_rst_n, sdram_rst_n, eth_rx_rst_n, eth_tx_rst_n, clock_present);
}
void tb_bridge(int core_rst_n, int valid, int write, int addr, int wdata, int ack, int rdata) {
  tb::harness->bridge(core_rst_n, valid, write, static_cast<uint32_t>(addr), static_cast<uint32_t>(wdata), ack,
                      static_cast<uint32_t>(rdata));
}
void tb_trace_frame(int channel, int state, int locked, int holdover, int fill, int freq, int frame) {
  tb::harness->trace_frame(channel, state, locked, holdover, fill, static_cast<uint32_t>(freq),
                           static_cast<uint32_t>(frame));
}
void tb_jc_decision(int id, int mode, int mfas) { tb::harness->jc_decision(id, mode, mfas); }
void tb_trace_write(int count) { tb::harness->trace_write(count); }
void tb_trace_request(int sdram_rst_n, int valid, int ack, int busy) {
  tb::harness->trace_request(sdram_rst_n, valid, ack, busy);
}
void tb_trace_sample(int id, int state, int locked, int holdover, int fill, int freq) {
  tb::harness->trace_sample(id, state, locked, holdover, fill, static_cast<uint32_t>(freq));
}

// framer 16 + p is the ODU2 framer of port p, and 4p + t the ODU1 framer of channel 4p + t
int tb_slip_probe(const char* kind, const char* path) {
  std::vector<int> numbers = tb::bracket_numbers(path);
  if (std::strcmp(kind, "port_rx") == 0 && !numbers.empty()) return otn::kChannels + numbers[0];
  if (std::strcmp(kind, "chan_demap") == 0 && numbers.size() >= 2)
    return 4 * numbers[numbers.size() - 2] + numbers.back();
  return -1;
}
void tb_slip_regain(int framer) {
  if (tb::SlipWatch* slips = tb::harness->slips()) slips->regain(framer, tb::harness->core_cycle());
}
void tb_slip_event(int channel, int value, int age) {
  if (tb::SlipWatch* slips = tb::harness->slips())
    slips->device_slip(channel, static_cast<uint32_t>(value), tb::harness->core_cycle() - static_cast<uint64_t>(age));
}
void tb_slip_trigger(int channels) {
  if (tb::SlipWatch* slips = tb::harness->slips())
    slips->slip_trigger(static_cast<uint32_t>(channels), tb::harness->core_cycle());
}
void tb_slip_command(int source) {
  if (tb::SlipWatch* slips = tb::harness->slips()) slips->trace_trigger(source, tb::harness->core_cycle());
}

int main(int argc, char** argv) {
  std::string path;
  double wall_limit = 600;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg.rfind("--timeout=", 0) == 0) wall_limit = std::atof(arg.c_str() + 10);
    else if (arg.rfind("+", 0) != 0) path = arg;
  }
  if (path.empty()) {
    std::printf("FAIL usage: %s CASE_FILE [--timeout=SECONDS]\n", argv[0]);
    return 2;
  }

  std::string name = path.substr(path.find_last_of('/') + 1);
  name = name.substr(0, name.find('.'));
  tb::Case spec;
  try {
    spec = tb::load_case(path, TB_PAYLOAD_COLUMNS);
  } catch (const std::exception& error) {
    std::printf("FAIL %s case file: %s\n", name.c_str(), error.what());
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  tb::Harness harness(spec, context.get());
  return harness.run(wall_limit);
}
