#include <algorithm>
#include <cmath>

#include "internal.h"

namespace otn {

using namespace detail;

namespace {

struct Rng {
  uint64_t state;
  unsigned below(unsigned count) { return static_cast<unsigned>(splitmix(state) % count); }
};

int pick(double x, const int* choices, int count, bool dense, Rng& rng) {
  int allowed[4];
  int n = 0;
  for (int i = 0; i < count; ++i)
    if (std::fabs(x - choices[i]) <= 1.5) allowed[n++] = choices[i];
  if (dense && n > 0) return allowed[rng.below(static_cast<unsigned>(n))];
  int best = choices[0];
  for (int i = 1; i < count; ++i)
    if (std::fabs(x - choices[i]) < std::fabs(x - best)) best = choices[i];
  return best;
}

// x is the client backlog against a nominal frame, in bytes
int choose_cbr(double x, bool dense, Rng& rng) {
  if (!dense) return x >= 1 ? 1 : x <= -1 ? -1 : 0;
  static const int choices[] = {1, -1};
  return pick(x, choices, 2, true, rng);
}

int choose_odtu(double x, bool dense, Rng& rng) {
  if (!dense) return x >= 1 ? 1 : x <= -2 ? -2 : x <= -1 ? -1 : 0;
  static const int choices[] = {1, -1, -2};
  return pick(x, choices, 3, true, rng);
}

// random justification, any legal value that leaves the backlog within the bound
constexpr int kCbrAny[] = {1, 0, -1};
constexpr int kOdtuAny[] = {1, 0, -1, -2};

int choose_any(double x, const int* choices, int count, Rng& rng) {
  int allowed[4];
  int n = 0;
  for (int i = 0; i < count; ++i)
    if (std::fabs(x - choices[i]) <= kRandomJustifyBound) allowed[n++] = choices[i];
  if (n > 0) return allowed[rng.below(static_cast<unsigned>(n))];
  return pick(x, choices, count, false, rng);
}

uint8_t cbr_code(int justification) { return justification > 0 ? 1 : justification < 0 ? 3 : 0; }

uint8_t odtu_code(int justification) {
  switch (justification) {
    case 1: return 1;
    case -1: return 3;
    case -2: return 2;
    default: return 0;
  }
}

}  // namespace

struct PortTransmitter::State {
  struct ClientMapper {
    ClientPattern pattern;
    Clock clock;
    bool bmp;
    uint64_t sent = 0;
    Rng rng;
  };

  struct Tributary {
    int channel;
    Clock odu1_clock;
    ClientMapper client;
    std::vector<uint8_t> odu1;
    size_t odu1_position = 0;
    uint64_t odu1_frames = 0;
    uint64_t slot_sent = 0;
    Rng odtu_rng;
    int odu1_shift = 0;
    int slip_bytes = 0;  // ODTU12 slip waiting for a justification that allows it
    uint8_t slip_copies = 0;
  };

  Config config;
  int port;
  Geometry geometry;
  int columns;
  int frame_bytes;
  Clock line;
  bool mode_10g;
  std::vector<uint8_t> frame;
  uint64_t frame_count = 0;
  std::vector<ClientMapper> client_10g;
  std::vector<Tributary> tributaries;
  std::array<Queue<uint8_t>, 4> bytes;
  std::array<std::array<Queue<JcEvent>, 2>, 4> events;
  std::array<std::array<JcCounters, 2>, 4> counters;
  std::vector<ClientPattern> patterns;
  std::vector<uint8_t> scratch[4];
  Queue<OdtuSlip> odtu_slips;

  State(const Config& c, int p);
  double frame_time(uint64_t f) const {
    return line.time_at(config.frame_offset[static_cast<size_t>(port)] + static_cast<double>(f) * frame_bytes);
  }
  void write_jc(uint8_t* base, uint8_t code, JcLevel level, int channel, uint64_t number);
  void record(int index, JcLevel level, uint8_t code, uint8_t mfas, uint8_t mfas_sent, uint64_t number);
  void place_client(ClientMapper& mapper, int index, uint8_t* out, size_t count);
  void build_10g();
  void build_tributary();
  void build_odu1(Tributary& trib);
  void pull_odu1(Tributary& trib, uint8_t* out, size_t count);
  void corrupt_for_slip(Tributary& owner, int justification);
};

PortTransmitter::State::State(const Config& c, int p)
    : config(c),
      port(p),
      geometry(c.geometry),
      columns(c.geometry.columns()),
      frame_bytes(c.geometry.frame_bytes()),
      line(c.geometry.odu2_rate(), c.line[p]),
      mode_10g(c.mode_10g[p]),
      frame(static_cast<size_t>(c.geometry.frame_bytes())) {
  for (int t = 0; t < 4; ++t) patterns.emplace_back(c.seed, 4 * p + t);

  if (mode_10g) {
    int channel = 4 * p;
    client_10g.push_back({patterns[0], Clock(geometry.cbr10g_rate(), c.client[channel]), c.bmp[channel], 0,
                          Rng{stream_seed(c.seed, 1, channel)}});
    return;
  }

  for (int t = 0; t < 4; ++t) {
    int channel = 4 * p + t;
    Tributary trib{channel,
                   Clock(geometry.odu1_rate(), c.odu1[channel]),
                   {patterns[t], Clock(geometry.cbr2g5_rate(), c.client[channel]), c.bmp[channel], 0,
                    Rng{stream_seed(c.seed, 2, channel)}},
                   {},
                   0,
                   0,
                   0,
                   Rng{stream_seed(c.seed, 3, channel)}};
    trib.odu1.resize(static_cast<size_t>(frame_bytes));
    trib.odu1_position = trib.odu1.size();
    tributaries.push_back(std::move(trib));
  }
}

void PortTransmitter::State::write_jc(uint8_t* base, uint8_t code, JcLevel level, int channel, uint64_t number) {
  uint8_t copies[3] = {code, code, code};
  for (const JcError& error : config.jc_errors) {
    if (error.level != level || error.channel != channel || error.frame != number) continue;
    for (int i = 0; i < 3; ++i)
      if (error.copies & (1 << i)) copies[i] = error.value & 3;
  }
  for (int i = 0; i < 3; ++i) base[jc_offset(geometry, i)] = copies[i];
}

void PortTransmitter::State::record(int index, JcLevel level, uint8_t code, uint8_t mfas, uint8_t mfas_sent,
                                    uint64_t number) {
  bool bmp = config.bmp[4 * port + index];
  JcMeaning meaning = jc_meaning(level, mode_10g, bmp, code);
  JcEvent event;
  event.code = code;
  event.action = meaning.action;
  event.mfas = mfas;
  event.mfas_received = mfas_sent;
  event.frame = number;
  JcCounters& count = counters[index][static_cast<int>(level)];
  if (meaning.action == kActionNegative) ++count.negative;
  if (meaning.action == kActionPositive) ++count.positive;
  if (meaning.action == kActionDoublePositive) ++count.double_positive;
  offer(events[index][static_cast<int>(level)], event, config.keep_events);
}

void PortTransmitter::State::place_client(ClientMapper& mapper, int index, uint8_t* out, size_t count) {
  mapper.pattern.bytes(mapper.sent, out, count);
  mapper.sent += count;
  for (size_t i = 0; i < count; ++i) offer(bytes[index], out[i], config.keep_bytes);
}

// frame header shared by ODU2 and ODU1
static void write_header(uint8_t* frame, const Geometry& g, uint8_t mfas, uint8_t psi) {
  for (int i = 0; i < 6; ++i) frame[i] = kFas[i];
  frame[6] = mfas;
  frame[psi_offset(g)] = psi;
}

void PortTransmitter::State::build_10g() {
  ClientMapper& mapper = client_10g[0];
  const int c = columns;
  const int stuff_first = geometry.payload_columns / 2;
  uint8_t mfas = static_cast<uint8_t>(config.mfas_start[port] + frame_count);
  std::fill(frame.begin(), frame.end(), 0);

  int justification = 0;
  if (!mapper.bmp) {
    double arrived = mapper.clock.cycles_at(frame_time(frame_count + 1));
    double backlog = arrived - static_cast<double>(mapper.sent + geometry.opu2_cbr_bytes());
    justification = config.random_justify ? choose_any(backlog, kCbrAny, 3, mapper.rng)
                                          : choose_cbr(backlog, config.dense, mapper.rng);
  }
  uint8_t code = cbr_code(justification);
  write_header(frame.data(), geometry, mfas, mfas == 0 ? (mapper.bmp ? kPtBitSyncCbr : kPtAsyncCbr) : 0);
  write_jc(frame.data(), code, JcLevel::kOdu2, 4 * port, frame_count);

  for (int row = 0; row < 4; ++row) {
    uint8_t* base = frame.data() + row * c;
    int first = 16;
    if (row == 3) {
      if (justification > 0) place_client(mapper, 0, base + 15, 1);
      if (justification >= 0) place_client(mapper, 0, base + 16, 1);
      first = 17;
    }
    place_client(mapper, 0, base + first, static_cast<size_t>(stuff_first - first));
    place_client(mapper, 0, base + stuff_first + 16, static_cast<size_t>(c - stuff_first - 16));
  }

  uint8_t sent = mfas;
  for (const FrameError& error : config.mfas_errors)
    if (error.port == port && error.frame == frame_count) sent ^= error.mask;
  record(0, JcLevel::kOdu2, code, mfas, sent, frame_count);
}

void PortTransmitter::State::build_odu1(Tributary& trib) {
  ClientMapper& mapper = trib.client;
  const int c = columns;
  uint64_t number = trib.odu1_frames++;
  uint8_t mfas = static_cast<uint8_t>(number);
  uint8_t* frame_data = trib.odu1.data();
  std::fill(trib.odu1.begin(), trib.odu1.end(), 0);

  int justification = 0;
  if (!mapper.bmp) {
    double end = trib.odu1_clock.time_at(static_cast<double>(number + 1) * frame_bytes);
    double backlog = mapper.clock.cycles_at(end) - static_cast<double>(mapper.sent + geometry.opu_client_bytes());
    justification = config.random_justify ? choose_any(backlog, kCbrAny, 3, mapper.rng)
                                          : choose_cbr(backlog, config.dense, mapper.rng);
  }
  uint8_t code = cbr_code(justification);
  write_header(frame_data, geometry, mfas, mfas == 0 ? (mapper.bmp ? kPtBitSyncCbr : kPtAsyncCbr) : 0);
  write_jc(frame_data, code, JcLevel::kOpu1, trib.channel, number);

  int index = trib.channel & 3;
  for (int row = 0; row < 4; ++row) {
    uint8_t* base = frame_data + row * c;
    int first = 16;
    if (row == 3) {
      if (justification > 0) place_client(mapper, index, base + 15, 1);
      if (justification >= 0) place_client(mapper, index, base + 16, 1);
      first = 17;
    }
    place_client(mapper, index, base + first, static_cast<size_t>(c - first));
  }
  record(index, JcLevel::kOpu1, code, mfas, mfas, number);
  for (const FrameError& error : config.odu1_fas_errors)
    if (error.port == trib.channel && error.frame == number) frame_data[error.byte % 6] ^= error.mask;
  trib.odu1_position = 0;
}

void PortTransmitter::State::pull_odu1(Tributary& trib, uint8_t* out, size_t count) {
  while (count > 0) {
    if (trib.odu1_shift > 0) {
      size_t n = std::min(count, static_cast<size_t>(trib.odu1_shift));
      std::fill_n(out, n, 0);
      trib.odu1_shift -= static_cast<int>(n);
      out += n;
      count -= n;
      continue;
    }
    if (trib.odu1_position == trib.odu1.size()) build_odu1(trib);
    if (trib.odu1_shift < 0) {
      size_t n = std::min(static_cast<size_t>(-trib.odu1_shift), trib.odu1.size() - trib.odu1_position);
      trib.odu1_position += n;
      trib.odu1_shift += static_cast<int>(n);
      continue;
    }
    size_t n = std::min(count, trib.odu1.size() - trib.odu1_position);
    std::copy_n(trib.odu1.data() + trib.odu1_position, n, out);
    trib.odu1_position += n;
    out += n;
    count -= n;
  }
}

void PortTransmitter::State::build_tributary() {
  const int c = columns;
  const int quarter = geometry.payload_columns / 4;
  uint8_t mfas = static_cast<uint8_t>(config.mfas_start[port] + frame_count);
  int phase = mfas & 3;
  std::fill(frame.begin(), frame.end(), 0);

  Tributary& owner = tributaries[static_cast<size_t>(phase)];
  double arrived = owner.odu1_clock.cycles_at(frame_time(frame_count + 4));
  double backlog = arrived - static_cast<double>(owner.slot_sent + geometry.slot_bytes_per_multiframe());
  int justification = config.random_justify ? choose_any(backlog, kOdtuAny, 4, owner.odtu_rng)
                                             : choose_odtu(backlog, config.dense, owner.odtu_rng);
  uint8_t code = odtu_code(justification);
  if (owner.slip_bytes != 0) corrupt_for_slip(owner, justification);
  uint8_t psi = mfas == 0 ? kPtMultiplex : (mfas >= 2 && mfas <= 5) ? static_cast<uint8_t>(mfas - 2) : 0;
  write_header(frame.data(), geometry, mfas, psi);
  write_jc(frame.data(), code, JcLevel::kOdu2, owner.channel, frame_count);

  for (int t = 0; t < 4; ++t) scratch[t].resize(static_cast<size_t>(quarter + 1));
  for (int row = 0; row < 4; ++row) {
    uint8_t* base = frame.data() + row * c;
    for (int t = 0; t < 4; ++t) {
      uint8_t* slot = scratch[t].data();
      Tributary& trib = tributaries[static_cast<size_t>(t)];
      if (row < 3 || t != phase) {
        pull_odu1(trib, slot, static_cast<size_t>(quarter));
        trib.slot_sent += static_cast<uint64_t>(quarter);
        for (int i = 0; i < quarter; ++i) base[16 + 4 * i + t] = slot[i];
        continue;
      }

      // justification bytes of the owning slot
      int stuffed = justification == -2 ? 2 : justification == -1 ? 1 : 0;
      int extra = justification == 1 ? 1 : 0;
      size_t count = static_cast<size_t>(quarter - stuffed + extra);
      pull_odu1(trib, slot, count);
      trib.slot_sent += count;
      const uint8_t* next = slot;
      if (extra) base[15] = *next++;
      for (int i = 0; i < quarter; ++i) {
        if (i < stuffed) continue;
        base[16 + 4 * i + t] = *next++;
      }
    }
  }

  uint8_t sent = mfas;
  for (const FrameError& error : config.mfas_errors)
    if (error.port == port && error.frame == frame_count) sent ^= error.mask;
  record(phase, JcLevel::kOdu2, code, mfas, sent, frame_count);
}

// The receiver takes the ODU1 bytes of the voted code, so the copies carry
// the code whose count differs from the one sent by the planned bytes.
void PortTransmitter::State::corrupt_for_slip(Tributary& owner, int justification) {
  int voted = justification + owner.slip_bytes;
  if (voted < -2 || voted > 1) return;
  OdtuSlip slip{owner.channel, owner.slip_bytes, owner.slip_copies, odtu_code(justification), odtu_code(voted),
                frame_count};
  config.jc_errors.push_back({JcLevel::kOdu2, owner.channel, frame_count, owner.slip_copies, slip.voted});
  odtu_slips.push(slip);
  owner.slip_bytes = 0;
}

PortTransmitter::PortTransmitter(const Config& config, int port) : state_(new State(config, port)) {}

PortTransmitter::~PortTransmitter() = default;

const std::vector<uint8_t>& PortTransmitter::next_frame() {
  State& s = *state_;
  if (s.mode_10g)
    s.build_10g();
  else
    s.build_tributary();

  // overhead errors go in last so that they touch nothing else
  for (const FrameError& error : s.config.mfas_errors)
    if (error.port == s.port && error.frame == s.frame_count) s.frame[6] ^= error.mask;
  for (const FrameError& error : s.config.fas_errors)
    if (error.port == s.port && error.frame == s.frame_count) s.frame[static_cast<size_t>(error.byte % 6)] ^= error.mask;

  ++s.frame_count;
  return s.frame;
}

uint64_t PortTransmitter::frames() const { return state_->frame_count; }

double PortTransmitter::byte_time(double stream_byte) const {
  return state_->line.time_at(stream_byte);
}

const Clock& PortTransmitter::line_clock() const { return state_->line; }

Queue<uint8_t>& PortTransmitter::bytes(int channel) { return state_->bytes[static_cast<size_t>(channel & 3)]; }

uint64_t PortTransmitter::bytes_mapped(int channel) const { return state_->bytes[static_cast<size_t>(channel & 3)].end(); }

Queue<JcEvent>& PortTransmitter::events(int channel, JcLevel level) {
  return state_->events[static_cast<size_t>(channel & 3)][static_cast<size_t>(level)];
}

const JcCounters& PortTransmitter::counters(int channel, JcLevel level) const {
  return state_->counters[static_cast<size_t>(channel & 3)][static_cast<size_t>(level)];
}

const ClientPattern& PortTransmitter::pattern(int channel) const {
  return state_->patterns[static_cast<size_t>(channel & 3)];
}

uint64_t PortTransmitter::set_bmp(int channel, bool bmp) {
  State& s = *state_;
  s.config.bmp[static_cast<size_t>(channel)] = bmp;
  if (s.mode_10g) {
    if ((channel & 3) == 0) s.client_10g[0].bmp = bmp;
    return s.frame_count;
  }
  State::Tributary& trib = s.tributaries[static_cast<size_t>(channel & 3)];
  trib.client.bmp = bmp;
  return trib.odu1_frames;
}

uint64_t PortTransmitter::add_fas_errors(int count, int byte, uint8_t mask) {
  State& s = *state_;
  for (int k = 0; k < count; ++k)
    s.config.fas_errors.push_back({s.port, s.frame_count + static_cast<uint64_t>(k), mask, byte});
  return s.frame_count;
}

uint64_t PortTransmitter::add_mfas_errors(int count, uint8_t mask) {
  State& s = *state_;
  for (int k = 0; k < count; ++k) s.config.mfas_errors.push_back({s.port, s.frame_count + static_cast<uint64_t>(k), mask, 0});
  return s.frame_count;
}

void PortTransmitter::add_odtu_slip(int channel, int bytes, uint8_t copies) {
  State& s = *state_;
  if (s.mode_10g) return;
  State::Tributary& trib = s.tributaries[static_cast<size_t>(channel & 3)];
  trib.slip_bytes = bytes;
  trib.slip_copies = copies;
}

bool PortTransmitter::odtu_slip_pending(int channel) const {
  return !state_->mode_10g && state_->tributaries[static_cast<size_t>(channel & 3)].slip_bytes != 0;
}

Queue<PortTransmitter::OdtuSlip>& PortTransmitter::odtu_slips() { return state_->odtu_slips; }

void PortTransmitter::shift_odu1(int channel, int bytes) {
  State& s = *state_;
  if (s.mode_10g) return;
  s.tributaries[static_cast<size_t>(channel & 3)].odu1_shift += bytes;
}

uint64_t PortTransmitter::add_odu1_fas_errors(int channel, int count, int byte, uint8_t mask) {
  State& s = *state_;
  if (s.mode_10g) return 0;
  uint64_t first = s.tributaries[static_cast<size_t>(channel & 3)].odu1_frames;
  for (int k = 0; k < count; ++k) s.config.odu1_fas_errors.push_back({channel, first + static_cast<uint64_t>(k), mask, byte});
  return first;
}

}  // namespace otn
