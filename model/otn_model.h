#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "dpll.h"

namespace otn {

constexpr int kPorts = 4;
constexpr int kLanes = 4;
constexpr int kChannels = 16;
constexpr int kMarkerPeriod = 1024;
constexpr int kBlockBits = 36;
constexpr int kSkewLimit = 128;
constexpr double kCoreClockHz = 50e6;
constexpr double kLineEdgeHz = 200e6;
constexpr double kLaneCycleHz = 100e6;

// frame geometry and nominal rates

struct Geometry {
  int payload_columns = 3808;

  int columns() const { return 16 + payload_columns; }
  int frame_bytes() const { return 4 * columns(); }
  int frame_words() const { return columns(); }
  int opu_client_bytes() const { return 4 * payload_columns; }
  int opu2_cbr_bytes() const { return 4 * (payload_columns - 16); }
  int slot_bytes_per_multiframe() const { return 4 * payload_columns; }
  int fixed_stuff_first_column() const { return payload_columns / 2 + 1; }
  bool valid() const { return payload_columns >= 64 && payload_columns % 8 == 0 && payload_columns <= 3808; }

  // bytes per second at one eighth of the silicon rate
  double odu2_rate() const;
  double slot_rate() const;
  double odu1_rate() const;
  double cbr2g5_rate() const;
  double cbr10g_rate() const;
  // 32-bit words per second on one client lane
  double word_rate_2g5() const;
  double word_rate_10g() const;
};

uint32_t f_nominal_2g5(const Geometry& geometry);
uint32_t f_nominal_10g(const Geometry& geometry);

constexpr double kRandomJustifyBound = 2.0;

// ODU2 stream bytes per line clock edge, exactly kOdu2BytesPerEdgeNum / kOdu2BytesPerEdgeDen
constexpr uint64_t kOdu2BytesPerEdgeNum = 38718;
constexpr uint64_t kOdu2BytesPerEdgeDen = 49375;

// clocks with offset and drift

// The offset moves at drift ppm/s and turns back at low and high.
struct ClockOffset {
  double ppm = 0;
  double drift = 0;
  double low = -20;
  double high = 20;
};

class Clock {
 public:
  Clock() = default;
  Clock(double nominal_hz, const ClockOffset& offset);

  double nominal() const { return nominal_; }
  double offset_at(double seconds) const;
  double cycles_at(double seconds) const;
  double time_at(double cycles) const;

 private:
  double integral(double seconds) const;

  double nominal_ = 1;
  ClockOffset offset_;
};

// configuration

enum class JcLevel : uint8_t { kOdu2 = 0, kOpu1 = 1 };

// Copies in the mask (bit 0 is JC1) carry value in place of the mapper's code.
// frame counts ODU2 frames of the port (kOdu2) or ODU1 frames of the channel (kOpu1).
struct JcError {
  JcLevel level;
  int channel;
  uint64_t frame;
  uint8_t copies;
  uint8_t value;
};

struct FrameError {
  int port;
  uint64_t frame;
  uint8_t mask = 0x01;
  int byte = 0;  // FAS byte 0 to 5, unused for MFAS
};

struct Config {
  Geometry geometry;
  std::array<bool, kPorts> mode_10g{};
  std::array<bool, kChannels> bmp{};
  std::array<ClockOffset, kPorts> line{};
  std::array<ClockOffset, kChannels> odu1{};
  std::array<ClockOffset, kChannels> client{};  // a 10G client uses entry 4p
  bool dense = false;
  // Random justification draws every legal justification at each opportunity, as long as
  // the mapper's backlog stays within kRandomJustifyBound bytes. It overrides dense.
  bool random_justify = false;
  std::array<std::array<int, kLanes>, kPorts> lane_skew{};       // blocks, below kSkewLimit
  std::array<std::array<int, kLanes>, kPorts> lane_bit_delay{};  // extra bits, 0 to 35
  std::array<int, kPorts> frame_offset{};                        // bytes ahead of frame 0, 0 to 3
  std::array<uint8_t, kPorts> mfas_start{};
  uint64_t seed = 1;
  std::vector<JcError> jc_errors;
  std::vector<FrameError> mfas_errors;
  std::vector<FrameError> fas_errors;
  // FAS errors of an ODU1, port holds the channel and frame counts ODU1 frames of the channel
  std::vector<FrameError> odu1_fas_errors;
  bool keep_bytes = true;   // fill the byte queues
  bool keep_events = true;  // fill the event queues
};

// decisions

enum Action : uint8_t { kActionNone = 0, kActionNegative = 1, kActionPositive = 2, kActionDoublePositive = 3 };

struct JcEvent {
  uint8_t code = 0;
  uint8_t action = 0;
  uint8_t disagree = 0;
  bool invalid = false;
  uint8_t mfas = 0;           // multiframe counter (ODU2 level) or received MFAS (OPU1 level)
  uint8_t mfas_received = 0;  // MFAS byte as received
  uint64_t frame = 0;         // ODU2 frame of the port, or ODU1 frame of the channel
  uint64_t carrier = 0;       // ODU2 frame of the port that carried JC3, receive side only
};

// action, NJO and PJO use of one voted code; data[0] is NJO, data[1] PJO or PJO1, data[2] PJO2
struct JcMeaning {
  uint8_t action;
  bool invalid;
  std::array<bool, 3> data;
};
JcMeaning jc_meaning(JcLevel level, bool mode_10g, bool bmp, uint8_t code);
uint8_t jc_vote(uint8_t jc1, uint8_t jc2, uint8_t jc3);
uint8_t jc_disagree(uint8_t jc1, uint8_t jc2, uint8_t jc3, uint8_t voted);

struct JcCounters {
  uint64_t negative = 0;
  uint64_t positive = 0;
  uint64_t double_positive = 0;
  uint64_t disagree = 0;
  uint64_t invalid = 0;
};

// Unbounded queue with absolute indices. The owner appends, the consumer pops or drops.
template <typename T>
class Queue {
 public:
  bool empty() const { return items_.empty(); }
  size_t size() const { return items_.size(); }
  uint64_t first() const { return first_; }
  uint64_t end() const { return first_ + items_.size(); }
  const T& front() const { return items_.front(); }
  const T& operator[](size_t i) const { return items_[i]; }
  T pop() {
    T item = items_.front();
    items_.pop_front();
    ++first_;
    return item;
  }
  void drop(size_t count) {
    if (count > items_.size()) count = items_.size();
    items_.erase(items_.begin(), items_.begin() + static_cast<std::ptrdiff_t>(count));
    first_ += count;
  }
  void clear() { drop(items_.size()); }
  void push(const T& item) { items_.push_back(item); }
  void skip() { ++first_; }  // count an item without keeping it, queue must be empty

 private:
  std::deque<T> items_;
  uint64_t first_ = 0;
};

// client byte patterns

class ClientPattern {
 public:
  ClientPattern(uint64_t seed, int channel);
  uint8_t byte(uint64_t position) const;
  void bytes(uint64_t position, uint8_t* out, size_t count) const;
  // position of a 16-byte window in the pattern, or -1
  int64_t locate(const uint8_t* window) const;

 private:
  uint64_t word(uint64_t index) const;
  uint64_t key_;
};

// frame slips

// A slip is a change of the frame phase against the byte stream that carries
// it. Its value is the position that the reference predicts for a byte minus
// the position that the framer gives it, folded into half a frame either way,
// so a positive value means bytes were added and the frame came late.
struct Slip {
  int32_t value = 0;
  bool odu2 = false;
  uint64_t frame = 0;  // ODU2 frame of the port, or ODU1 frame of the channel, at the regain

  // LAST_SLIP: bits 15:0 the value, bit 16 set for the ODU2 level
  uint32_t last_slip() const { return (odu2 ? 1u << 16 : 0u) | (static_cast<uint32_t>(value) & 0xFFFFu); }
};

// difference folded into [-frame_bytes / 2, frame_bytes / 2)
int32_t fold_slip(int64_t difference, int frame_bytes);

// byte position modulo the frame length, carried on through losses of frame
class FrameReference {
 public:
  explicit FrameReference(int frame_bytes) : frame_bytes_(frame_bytes) {}

  bool valid() const { return valid_; }
  int position() const { return position_; }  // predicted for the byte now at the framer
  void advance() {
    if (++position_ == frame_bytes_) position_ = 0;
  }
  void set(int position) {
    position_ = position;
    valid_ = true;
  }
  void drop() { valid_ = false; }
  // The framer regains frame with the current byte at framer_position. True
  // with the folded difference when a valid reference predicted another place.
  bool regain(int framer_position, int32_t* value);

 private:
  int frame_bytes_;
  int position_ = 0;
  bool valid_ = false;
};

// ODU2 framer on the line byte stream with its reference, as port_align keeps
// it: FAS at any byte, verified one frame later, lost after five errored FAS
class StreamFramer {
 public:
  explicit StreamFramer(const Geometry& geometry);

  void push(const uint8_t* bytes, size_t count);
  // search again with the reference dropped
  void restart();

  bool in_frame() const { return state_ == kInFrame; }
  uint64_t losses() const { return losses_; }
  uint64_t regains() const { return regains_; }
  uint64_t frames() const { return frames_; }
  Queue<Slip>& slips() { return slips_; }

 private:
  enum State { kSearch, kVerify, kInFrame };

  void byte(uint8_t value);

  int frame_bytes_;
  State state_ = kSearch;
  int position_ = 0;
  uint64_t window_ = 0;
  int window_bytes_ = 0;
  bool fas_bad_ = false;
  int bad_run_ = 0;
  uint64_t losses_ = 0;
  uint64_t regains_ = 0;
  uint64_t frames_ = 0;
  FrameReference reference_;
  Queue<Slip> slips_;
};

// transmit side of one line port

class PortTransmitter {
 public:
  PortTransmitter(const Config& config, int port);
  ~PortTransmitter();
  PortTransmitter(const PortTransmitter&) = delete;
  PortTransmitter& operator=(const PortTransmitter&) = delete;

  // next ODU2 frame, frame_bytes() long, valid until the next call
  const std::vector<uint8_t>& next_frame();
  uint64_t frames() const;
  // time of ODU2 stream byte n on the port's line clock, frame 0 starting at byte frame_offset
  double byte_time(double stream_byte) const;
  const Clock& line_clock() const;

  // generated client bytes in mapping order, per client (10G: channel 4p)
  Queue<uint8_t>& bytes(int channel);
  uint64_t bytes_mapped(int channel) const;
  // mapper decisions as sent, disagree always 0
  Queue<JcEvent>& events(int channel, JcLevel level);
  const JcCounters& counters(int channel, JcLevel level) const;
  const ClientPattern& pattern(int channel) const;

  // mapping of a client from the next frame that the mapper builds (an ODU1
  // frame of the channel, or an ODU2 frame in 10G mode), whose number is returned
  uint64_t set_bmp(int channel, bool bmp);

  // errors in the next count frames that the mapper builds, whose first number is returned:
  // ODU2 FAS or MFAS of the port, or the FAS of the channel's ODU1
  uint64_t add_fas_errors(int count, int byte, uint8_t mask);
  uint64_t add_mfas_errors(int count, uint8_t mask);
  uint64_t add_odu1_fas_errors(int channel, int count, int byte, uint8_t mask);

  // The next ODTU12 justification of the channel's slot whose code allows it
  // goes out with the copies in the mask carrying the code that gives the
  // receiver bytes (-3 to 3, not 0) more ODU1 bytes than the mapper sent.
  struct OdtuSlip {
    int channel;
    int bytes;
    uint8_t copies;
    uint8_t sent;
    uint8_t voted;
    uint64_t frame;  // ODU2 frame of the port
  };
  void add_odtu_slip(int channel, int bytes, uint8_t copies);
  bool odtu_slip_pending(int channel) const;
  Queue<OdtuSlip>& odtu_slips();
  // the channel's ODU1 byte stream gains filler bytes (bytes > 0) or loses
  // bytes from its next slot byte on, so its frame phase moves
  void shift_odu1(int channel, int bytes);

 private:
  struct State;
  std::unique_ptr<State> state_;
};

// receive side of one line port, from known frame boundaries

class PortReceiver {
 public:
  PortReceiver(const Config& config, int port);
  ~PortReceiver();
  PortReceiver(const PortReceiver&) = delete;
  PortReceiver& operator=(const PortReceiver&) = delete;

  // stream_byte is the ODU2 stream position of frame byte 0, used for word_times
  void push_frame(const uint8_t* frame, uint64_t stream_byte = 0);

  // recovered client bytes per channel (10G: byte n on channel 4p + n mod 4)
  Queue<uint8_t>& bytes(int channel);
  Queue<JcEvent>& events(int channel, JcLevel level);
  const JcCounters& counters(int channel, JcLevel level) const;
  // stream position of the last byte of each client word, when enabled
  void enable_word_times(bool on);
  Queue<uint64_t>& word_times(int channel);
  // byte indices where the recovered stream restarts after an ODU1 frame loss
  Queue<uint64_t>& breaks(int channel);

  bool mf_locked() const;
  uint8_t mf_counter() const;
  uint64_t mf_reloads() const;
  uint64_t fas_errors() const;
  bool odu1_in_frame(int channel) const;
  uint64_t odu1_frame_losses(int channel) const;
  uint64_t odu1_regains(int channel) const;

  // mapping of a client from the given frame on, counted as in set_bmp of the transmitter
  void set_bmp(int channel, bool bmp, uint64_t from_frame);

  // ODU1 slips of a tributary. The reference starts valid at the first byte.
  Queue<Slip>& slips(int channel);
  // The reference is taken again from the next good FAS in frame, or set by
  // the next acquisition, so no slip is found across the drop. A loss of the
  // multiframe drops the references of every tributary.
  void drop_odu1_reference(int channel);
  bool odu1_reference_valid(int channel) const;
  // no reference is taken again while the line framer is out of frame
  void hold_odu1_references(bool held);

 private:
  struct State;
  std::unique_ptr<State> state_;
};

// lane blocks

enum class BlockType : uint8_t { kData, kIdle, kMarker, kFill };

constexpr uint8_t kHeaderData = 0xA;
constexpr uint8_t kHeaderIdle = 0x6;
constexpr uint8_t kHeaderMarker = 0x9;
constexpr uint8_t kHeaderFill = 0x5;
constexpr uint8_t kMarkerTag = 0x4D;

struct Block {
  BlockType type = BlockType::kIdle;
  uint8_t header = kHeaderIdle;
  uint32_t payload = 0;  // descrambled
  int lane = 0;          // markers only
  int sequence = 0;      // markers only
};

uint32_t marker_payload(int lane, int sequence);

// payload scrambler 1 + x^39 + x^58, self-synchronizing
class Scrambler {
 public:
  explicit Scrambler(uint64_t state = 0) : state_(state) {}
  uint32_t scramble(uint32_t payload);
  uint32_t descramble(uint32_t payload);

 private:
  uint64_t state_;
};

// one lane transmitter, blocks in and bits out, most significant bit first
class LaneEncoder {
 public:
  explicit LaneEncoder(uint64_t scrambler_state = 0);
  void push(uint8_t header, uint32_t payload);
  void push_raw_bits(uint64_t bits, int count);  // unscrambled, for bit delays
  int bits_queued() const { return static_cast<int>(bits_.size()); }
  // next count bits (at most 32), earliest in the most significant place
  uint32_t take(int count);

 private:
  Scrambler scrambler_;
  std::deque<uint8_t> bits_;
};

// one lane receiver, 4 bits per 100 MHz cycle with bit 3 earliest
class LaneDecoder {
 public:
  LaneDecoder();
  // true when a block is complete and passed on, after lock and the two discarded blocks
  bool push(uint8_t nibble, Block* out);
  bool push_bits(uint32_t bits, int count, std::vector<Block>* out);
  bool locked() const { return locked_; }
  uint64_t lock_count() const { return locks_; }
  uint64_t lock_losses() const { return lock_losses_; }
  uint64_t blocks() const { return blocks_; }

 private:
  void block_done(uint64_t bits, Block* out, bool* have);

  uint64_t shift_ = 0;
  int bit_count_ = 0;
  int slip_ = 0;
  bool locked_ = false;
  int good_run_ = 0;
  uint64_t window_history_ = 0;
  int window_errors_ = 0;
  int discard_ = 0;
  uint64_t locks_ = 0;
  uint64_t lock_losses_ = 0;
  uint64_t blocks_ = 0;
  Scrambler descrambler_;
};

// 10G client from the four lanes of a port: lane l word j holds bytes 16j + l + 4i
class Destriper {
 public:
  void push(int lane, uint32_t word);
  bool pop(uint8_t* byte);
  uint64_t bytes_out() const { return next_; }

 private:
  std::array<std::deque<uint32_t>, kLanes> words_;
  uint64_t next_ = 0;
};

// faults of one marker block on a line lane
enum class MarkerFault : uint8_t { kNone, kMissing, kLane, kSequence };

constexpr uint8_t kHeaderErrored = kHeaderIdle ^ 0x1;  // one bit off the idle code

// complete line port: transmitter, lane encoder and the matching receiver

class LinePort {
 public:
  LinePort(const Config& config, int port);
  ~LinePort();
  LinePort(const LinePort&) = delete;
  LinePort& operator=(const LinePort&) = delete;

  // 2 bits per lane for one 200 MHz edge, bit 1 earlier
  void next_bits(uint8_t out[kLanes]);
  uint64_t edges() const;
  // time of an edge on the port's own clock, for the testbench's edge period
  double edge_time(uint64_t edge) const;
  double offset_ppm(uint64_t edge) const;

  PortTransmitter& transmitter();
  PortReceiver& receiver();
  // ODU2 stream bytes generated so far, frame_offset included
  uint64_t stream_bytes() const;
  // mapping change of one client at both ends, from the returned frame on
  uint64_t set_bmp(int channel, bool bmp);

  // line faults on the transmit side, each from the lane's next block
  // The next marker of the lane is sent as an idle block (kMissing), with lane
  // number value (kLane) or with its sequence count plus value (kSequence).
  void corrupt_marker(int lane, MarkerFault fault, int value = 0);
  // idle blocks ahead of the lane's next block, so the lane stays behind
  void delay_lane(int lane, int blocks);
  // The next blocks of the lane carry kHeaderErrored and an idle payload. Markers
  // are sent as usual, and the data words wait, so none is lost.
  void header_errors(int lane, int blocks);
  // output lane l sends the blocks of lane order[l] from the next block start
  void set_lane_order(const std::array<int, kLanes>& order);
  // edge at which the last faulty marker leaves the port, or UINT64_MAX
  uint64_t fault_edge() const;
  uint64_t faulty_markers() const;
  uint64_t errored_headers() const;

  // slips of a channel at both levels in the order found. An ODU2 slip goes
  // to every channel of a tributary port and to channel 4p of a 10G port.
  Queue<Slip>& slips(int channel);
  const StreamFramer& framer() const;
  // The ODU2 stream gains filler bytes (bytes > 0) or loses its last bytes at
  // the end of the next frame that the model builds, below one frame.
  void shift_odu2(int bytes);
  // a line-receive reset, a loss of clock, lane lock or alignment, a mode
  // change or the core reset: the ODU2 framer searches again and every
  // reference of the port is dropped
  void drop_references();

  // JC bytes of the ODTU12 slips sent, with the edge at which the first bit
  // of each one's block left the port (UINT64_MAX until it has)
  struct SlipCause {
    PortTransmitter::OdtuSlip slip;
    std::array<uint64_t, 3> jc_byte;
    std::array<uint64_t, 3> edge;
  };
  const std::vector<SlipCause>& slip_causes() const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace otn
