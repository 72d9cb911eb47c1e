#include <algorithm>
#include <stdexcept>

#include "internal.h"

namespace otn {

using namespace detail;

namespace {

constexpr int kEdgesPerBlock = kBlockBits / 2;

}  // namespace

struct LinePort::State {
  Config config;
  int port;
  PortTransmitter transmitter;
  PortReceiver receiver;
  Clock edge_clock;
  uint64_t edge = 0;

  std::deque<uint8_t> stream;
  uint64_t stream_first = 0;
  uint64_t stream_end = 0;

  std::array<LaneEncoder, kLanes> encoders;
  std::array<uint64_t, kLanes> next_word{};
  std::array<bool, kLanes> marker_sent{};
  std::array<int, kLanes> sequence{};

  std::array<int, kLanes> order{0, 1, 2, 3};
  std::array<int, kLanes> next_order{0, 1, 2, 3};
  std::array<MarkerFault, kLanes> marker_fault{};
  std::array<int, kLanes> marker_value{};
  std::array<int, kLanes> errored{};
  uint64_t fault_edge = UINT64_MAX;
  uint64_t faulty_markers = 0;
  uint64_t errored_headers = 0;

  StreamFramer framer;
  uint64_t framer_losses = 0;
  int odu2_shift = 0;
  std::array<Queue<Slip>, kLanes> slips;
  std::vector<SlipCause> causes;
  size_t causes_sent = 0;  // causes before this one have every edge

  State(const Config& c, int p)
      : config(c),
        port(p),
        transmitter(c, p),
        receiver(c, p),
        edge_clock(kLineEdgeHz, c.line[static_cast<size_t>(p)]),
        framer(c.geometry) {
    for (int i = 0; i < c.frame_offset[static_cast<size_t>(p)]; ++i) stream.push_back(0);
    stream_end = stream.size();

    for (int lane = 0; lane < kLanes; ++lane) {
      LaneEncoder& encoder = encoders[static_cast<size_t>(lane)];
      encoder = LaneEncoder(stream_seed(c.seed, 16 + static_cast<uint64_t>(p), static_cast<uint64_t>(lane)));
      encoder.push_raw_bits(0, c.lane_bit_delay[static_cast<size_t>(p)][static_cast<size_t>(lane)] % kBlockBits);
      for (int i = 0; i < c.lane_skew[static_cast<size_t>(p)][static_cast<size_t>(lane)]; ++i)
        encoder.push(kHeaderIdle, 0);
    }
  }

  uint32_t word(uint64_t index) {
    uint64_t need = 4 * index + 4;
    while (stream_end < need) {
      uint64_t start = stream_end;
      const std::vector<uint8_t>& frame = transmitter.next_frame();
      receiver.push_frame(frame.data(), start);
      size_t kept = frame.size() - static_cast<size_t>(std::max(0, -odu2_shift));
      std::vector<uint8_t> sent(frame.begin(), frame.begin() + static_cast<std::ptrdiff_t>(kept));
      sent.resize(kept + static_cast<size_t>(std::max(0, odu2_shift)), 0);
      odu2_shift = 0;
      stream.insert(stream.end(), sent.begin(), sent.end());
      stream_end += sent.size();
      watch_frame(start);
      follow_slips(sent);
    }
    uint32_t value = 0;
    for (uint64_t i = 4 * index; i < need; ++i) value = (value << 8) | stream[static_cast<size_t>(i - stream_first)];
    return value;
  }

  void trim() {
    uint64_t lowest = UINT64_MAX;
    for (int lane = 0; lane < kLanes; ++lane)
      lowest = std::min(lowest, 4 * (4 * next_word[static_cast<size_t>(lane)] + static_cast<uint64_t>(lane)));
    lowest = std::min(lowest, stream_end);
    if (lowest > stream_first) {
      stream.erase(stream.begin(), stream.begin() + static_cast<std::ptrdiff_t>(lowest - stream_first));
      stream_first = lowest;
    }
  }

  // the line framer sees the bytes as sent, and its losses drop the ODU1 references
  void follow_slips(const std::vector<uint8_t>& sent) {
    framer.push(sent.data(), sent.size());
    bool mode_10g = config.mode_10g[static_cast<size_t>(port)];
    if (framer.losses() != framer_losses) {
      framer_losses = framer.losses();
      if (!mode_10g)
        for (int t = 0; t < 4; ++t) receiver.drop_odu1_reference(t);
    }
    receiver.hold_odu1_references(!framer.in_frame());
    while (!framer.slips().empty()) {
      Slip slip = framer.slips().pop();
      for (int t = 0; t < (mode_10g ? 1 : 4); ++t) slips[static_cast<size_t>(t)].push(slip);
    }
    for (int t = 0; t < 4; ++t) {
      Queue<Slip>& found = receiver.slips(t);
      while (!found.empty()) slips[static_cast<size_t>(t)].push(found.pop());
    }
  }

  void watch_frame(uint64_t start) {
    Queue<PortTransmitter::OdtuSlip>& sent = transmitter.odtu_slips();
    while (!sent.empty()) {
      SlipCause cause{sent.pop(), {}, {UINT64_MAX, UINT64_MAX, UINT64_MAX}};
      for (int copy = 0; copy < 3; ++copy)
        cause.jc_byte[static_cast<size_t>(copy)] = start + static_cast<uint64_t>(jc_offset(config.geometry, copy));
      causes.push_back(cause);
    }
  }

  // edge at which the first bit of a block pushed now leaves the lane
  void note_cause_edges(int lane, uint64_t index) {
    for (size_t i = causes_sent; i < causes.size(); ++i) {
      SlipCause& cause = causes[i];
      bool all = true;
      for (size_t copy = 0; copy < 3; ++copy) {
        if (cause.edge[copy] == UINT64_MAX && cause.jc_byte[copy] / 4 == index)
          cause.edge[copy] = edge + static_cast<uint64_t>(encoders[static_cast<size_t>(lane)].bits_queued() / 2);
        all = all && cause.edge[copy] != UINT64_MAX;
      }
      if (all && i == causes_sent) ++causes_sent;
    }
  }

  void send_marker(int lane) {
    size_t l = static_cast<size_t>(lane);
    MarkerFault fault = marker_fault[l];
    int count = sequence[l]++;
    marker_fault[l] = MarkerFault::kNone;
    if (fault != MarkerFault::kNone) {
      fault_edge = edge + static_cast<uint64_t>(encoders[l].bits_queued() / 2);
      ++faulty_markers;
    }
    if (fault == MarkerFault::kMissing) {
      encoders[l].push(kHeaderIdle, 0);
      return;
    }
    int number = fault == MarkerFault::kLane ? marker_value[l] : lane;
    if (fault == MarkerFault::kSequence) count += marker_value[l];
    encoders[l].push(kHeaderMarker, marker_payload(number, count));
  }

  void start_blocks() {
    uint64_t ready_bytes = (edge + 1) * kOdu2BytesPerEdgeNum / kOdu2BytesPerEdgeDen;
    uint64_t ready_words = ready_bytes / 4;
    for (int lane = 0; lane < kLanes; ++lane) {
      size_t l = static_cast<size_t>(lane);
      uint64_t index = 4 * next_word[l] + l;
      if (next_word[l] % kMarkerPeriod == 0 && !marker_sent[l]) {
        send_marker(lane);
        marker_sent[l] = true;
      } else if (errored[l] > 0) {
        encoders[l].push(kHeaderErrored, 0);
        --errored[l];
        ++errored_headers;
      } else if (index < ready_words) {
        uint32_t data = word(index);
        if (causes_sent < causes.size()) note_cause_edges(lane, index);
        encoders[l].push(kHeaderData, data);
        ++next_word[l];
        marker_sent[l] = false;
      } else {
        encoders[l].push(kHeaderIdle, 0);
      }
    }
    trim();
  }
};

LinePort::LinePort(const Config& config, int port) : state_(new State(config, port)) {}

LinePort::~LinePort() = default;

void LinePort::next_bits(uint8_t out[kLanes]) {
  State& s = *state_;
  if (s.edge % kEdgesPerBlock == 0) {
    s.order = s.next_order;
    s.start_blocks();
  }
  for (int lane = 0; lane < kLanes; ++lane)
    out[lane] = static_cast<uint8_t>(s.encoders[static_cast<size_t>(s.order[static_cast<size_t>(lane)])].take(2));
  ++s.edge;
}

uint64_t LinePort::edges() const { return state_->edge; }

double LinePort::edge_time(uint64_t edge) const { return state_->edge_clock.time_at(static_cast<double>(edge)); }

double LinePort::offset_ppm(uint64_t edge) const { return state_->edge_clock.offset_at(edge_time(edge)); }

PortTransmitter& LinePort::transmitter() { return state_->transmitter; }

PortReceiver& LinePort::receiver() { return state_->receiver; }

uint64_t LinePort::stream_bytes() const { return state_->stream_end; }

uint64_t LinePort::set_bmp(int channel, bool bmp) {
  uint64_t from = state_->transmitter.set_bmp(channel, bmp);
  state_->receiver.set_bmp(channel, bmp, from);
  return from;
}

// line faults

void LinePort::corrupt_marker(int lane, MarkerFault fault, int value) {
  size_t l = static_cast<size_t>(lane & 3);
  state_->marker_fault[l] = fault;
  state_->marker_value[l] = value;
}

void LinePort::delay_lane(int lane, int blocks) {
  LaneEncoder& encoder = state_->encoders[static_cast<size_t>(lane & 3)];
  for (int i = 0; i < blocks; ++i) encoder.push(kHeaderIdle, 0);
}

void LinePort::header_errors(int lane, int blocks) { state_->errored[static_cast<size_t>(lane & 3)] += blocks; }

void LinePort::set_lane_order(const std::array<int, kLanes>& order) {
  std::array<int, kLanes> sorted = order;
  std::sort(sorted.begin(), sorted.end());
  for (int lane = 0; lane < kLanes; ++lane)
    if (sorted[static_cast<size_t>(lane)] != lane) throw std::invalid_argument("lane order is not a permutation");
  state_->next_order = order;
}

uint64_t LinePort::fault_edge() const { return state_->fault_edge; }

uint64_t LinePort::faulty_markers() const { return state_->faulty_markers; }

uint64_t LinePort::errored_headers() const { return state_->errored_headers; }

Queue<Slip>& LinePort::slips(int channel) { return state_->slips[static_cast<size_t>(channel & 3)]; }

const StreamFramer& LinePort::framer() const { return state_->framer; }

void LinePort::shift_odu2(int bytes) {
  if (bytes <= -state_->config.geometry.frame_bytes() || bytes >= state_->config.geometry.frame_bytes())
    throw std::invalid_argument("an ODU2 shift is below one frame");
  state_->odu2_shift += bytes;
}

void LinePort::drop_references() {
  State& s = *state_;
  s.framer.restart();
  if (!s.config.mode_10g[static_cast<size_t>(s.port)])
    for (int t = 0; t < 4; ++t) s.receiver.drop_odu1_reference(t);
}

const std::vector<LinePort::SlipCause>& LinePort::slip_causes() const { return state_->causes; }

}  // namespace otn
