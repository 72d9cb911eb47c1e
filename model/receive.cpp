#include "internal.h"

namespace otn {

using namespace detail;

namespace {

enum Role : uint8_t { kRoleData, kRoleSkip, kRoleFas, kRoleMfas, kRoleJc1, kRoleJc2, kRoleJc3, kRoleNjo, kRolePjo };

std::vector<uint8_t> odu1_roles(const Geometry& g) {
  std::vector<uint8_t> roles(static_cast<size_t>(g.frame_bytes()), kRoleSkip);
  const int c = g.columns();
  for (int row = 0; row < 4; ++row)
    for (int col = 16; col < c; ++col) roles[static_cast<size_t>(row * c + col)] = kRoleData;
  for (int i = 0; i < 6; ++i) roles[static_cast<size_t>(i)] = kRoleFas;
  roles[6] = kRoleMfas;
  roles[static_cast<size_t>(jc_offset(g, 0))] = kRoleJc1;
  roles[static_cast<size_t>(jc_offset(g, 1))] = kRoleJc2;
  roles[static_cast<size_t>(jc_offset(g, 2))] = kRoleJc3;
  roles[static_cast<size_t>(njo_offset(g))] = kRoleNjo;
  roles[static_cast<size_t>(njo_offset(g) + 1)] = kRolePjo;
  return roles;
}

constexpr uint64_t kFasWord = 0xF6F6F6282828ull;

}  // namespace

struct PortReceiver::State {
  enum FrameState { kInFrame, kSearch, kVerify };

  struct Odu1Receiver {
    FrameState state = kInFrame;
    int position = 0;
    bool fas_bad = false;
    int bad_run = 0;
    uint8_t mfas = 0;
    uint8_t jc[3] = {0, 0, 0};
    JcMeaning meaning = {kActionNone, false, {false, true, false}};
    uint64_t frames = 0;
    uint64_t losses = 0;
    uint64_t regains = 0;
    uint64_t window = 0;
    int window_bytes = 0;
    FrameReference reference{1};
    bool adopt = false;
    bool renumber = false;
  };

  Config config;
  int port;
  Geometry geometry;
  int columns;
  int frame_bytes;
  bool mode_10g;
  std::vector<uint8_t> roles;

  bool first = true;
  uint8_t counter = 0;
  bool mf_locked = false;
  int mismatches = 0;
  int agreements = 0;
  uint64_t reloads = 0;
  uint64_t fas_errors = 0;
  uint64_t frame_count = 0;
  uint64_t striped = 0;
  bool word_times_on = false;

  std::array<Odu1Receiver, 4> odu1;
  std::array<Queue<uint8_t>, 4> bytes;
  std::array<std::array<Queue<JcEvent>, 2>, 4> events;
  std::array<std::array<JcCounters, 2>, 4> counters;
  std::array<Queue<uint64_t>, 4> word_times;
  std::array<Queue<uint64_t>, 4> breaks;
  std::array<int, 4> word_fill{};
  std::array<std::vector<std::pair<uint64_t, bool>>, 4> bmp_changes;
  std::array<Queue<Slip>, 4> slips;
  bool held = false;  // the line framer is out of frame

  bool bmp_at(int index, uint64_t number) const {
    bool bmp = config.bmp[static_cast<size_t>(4 * port + index)];
    for (const auto& change : bmp_changes[static_cast<size_t>(index)])
      if (number >= change.first) bmp = change.second;
    return bmp;
  }

  State(const Config& c, int p)
      : config(c),
        port(p),
        geometry(c.geometry),
        columns(c.geometry.columns()),
        frame_bytes(c.geometry.frame_bytes()),
        mode_10g(c.mode_10g[p]),
        roles(odu1_roles(c.geometry)) {
    for (Odu1Receiver& rx : odu1) {
      rx.reference = FrameReference(frame_bytes);
      rx.reference.set(0);
    }
  }

  void emit(int index, uint8_t value, uint64_t position) {
    offer(bytes[static_cast<size_t>(index)], value, config.keep_bytes);
    if (word_times_on && ++word_fill[static_cast<size_t>(index)] == 4) {
      word_fill[static_cast<size_t>(index)] = 0;
      word_times[static_cast<size_t>(index)].push(position);
    }
  }

  void emit_10g(uint8_t value, uint64_t position) { emit(static_cast<int>(striped++ & 3), value, position); }

  JcMeaning decide(int index, JcLevel level, const uint8_t* copies, uint8_t mfas, uint8_t mfas_received,
                   uint64_t number) {
    uint8_t voted = jc_vote(copies[0], copies[1], copies[2]);
    JcMeaning meaning = jc_meaning(level, mode_10g, bmp_at(index, number), voted);
    JcEvent event;
    event.code = voted;
    event.action = meaning.action;
    event.disagree = jc_disagree(copies[0], copies[1], copies[2], voted);
    event.invalid = meaning.invalid;
    event.mfas = mfas;
    event.mfas_received = mfas_received;
    event.frame = number;
    event.carrier = frame_count - 1;
    JcCounters& count = counters[static_cast<size_t>(index)][static_cast<size_t>(level)];
    if (meaning.action == kActionNegative) ++count.negative;
    if (meaning.action == kActionPositive) ++count.positive;
    if (meaning.action == kActionDoublePositive) ++count.double_positive;
    count.disagree += event.disagree;
    count.invalid += event.invalid;
    offer(events[static_cast<size_t>(index)][static_cast<size_t>(level)], event, config.keep_events);
    return meaning;
  }

  void update_multiframe(uint8_t received) {
    if (first) {
      first = false;
      counter = received;
      mf_locked = true;
      return;
    }
    ++counter;
    if (received == counter) {
      mismatches = 0;
      if (!mf_locked && ++agreements >= 2) mf_locked = true;
      return;
    }
    agreements = 0;
    if (++mismatches >= 2) {
      // port_oh passes no slot bytes until the multiframe locks again
      if (mf_locked && !mode_10g)
        for (int t = 0; t < 4; ++t) drop_reference(t);
      counter = received;
      mf_locked = false;
      mismatches = 0;
      ++reloads;
    }
  }

  void drop_reference(int index) {
    Odu1Receiver& rx = odu1[static_cast<size_t>(index)];
    rx.reference.drop();
    rx.adopt = true;
  }

  void odu1_byte(int index, uint8_t value, uint64_t position);
  void odu1_step(int index, uint8_t value, uint64_t position);
  void odu1_regain(int index);
};

// every slot byte moves the reference, whatever the framer does with it
void PortReceiver::State::odu1_byte(int index, uint8_t value, uint64_t position) {
  odu1_step(index, value, position);
  odu1[static_cast<size_t>(index)].reference.advance();
}

// The framer has just taken FAS byte 5. The frame count restarts from the
// next MFAS, because frames are not counted while the framer searches.
void PortReceiver::State::odu1_regain(int index) {
  Odu1Receiver& rx = odu1[static_cast<size_t>(index)];
  int32_t value = 0;
  if (rx.reference.regain(5, &value)) offer(slips[static_cast<size_t>(index)], Slip{value, false, rx.frames}, true);
  rx.adopt = false;
  rx.renumber = true;
  ++rx.regains;
}

void PortReceiver::State::odu1_step(int index, uint8_t value, uint64_t position) {
  Odu1Receiver& rx = odu1[static_cast<size_t>(index)];

  if (rx.state == kSearch) {
    rx.window = ((rx.window << 8) | value) & 0xFFFFFFFFFFFFull;
    if (++rx.window_bytes >= 6 && rx.window == kFasWord) {
      rx.state = kVerify;
      rx.position = 6;
    }
    return;
  }

  if (rx.state == kVerify) {
    if (rx.position == frame_bytes) rx.position = 0;
    if (rx.position < 6 && value != kFas[rx.position]) {
      rx.state = kSearch;
      rx.window = value;
      rx.window_bytes = 1;
      return;
    }
    if (++rx.position == 6) {
      rx.state = kInFrame;
      rx.bad_run = 0;
      rx.fas_bad = false;
      odu1_regain(index);
      rx.meaning = jc_meaning(JcLevel::kOpu1, false, bmp_at(index, rx.frames), 0);
    }
    return;
  }

  switch (roles[static_cast<size_t>(rx.position)]) {
    case kRoleData:
      emit(index, value, position);
      break;
    case kRoleFas:
      if (value != kFas[rx.position]) rx.fas_bad = true;
      if (rx.position == 5) {
        if (rx.adopt && !rx.fas_bad && mf_locked && !held) {
          rx.reference.set(5);
          rx.adopt = false;
        }
        rx.bad_run = rx.fas_bad ? rx.bad_run + 1 : 0;
        rx.fas_bad = false;
        if (rx.bad_run >= 5) {
          rx.state = kSearch;
          rx.window = 0;
          rx.window_bytes = 0;
          ++rx.losses;
          offer(breaks[static_cast<size_t>(index)], bytes[static_cast<size_t>(index)].end(), true);
          word_fill[static_cast<size_t>(index)] = 0;
          return;
        }
      }
      break;
    case kRoleMfas:
      rx.mfas = value;
      if (rx.renumber) {
        uint64_t number = (rx.frames & ~0xFFull) | value;
        if (number + 128 < rx.frames) number += 256;
        else if (number >= rx.frames + 128 && number >= 256) number -= 256;
        rx.frames = number;
        rx.renumber = false;
      }
      break;
    case kRoleJc1:
      rx.jc[0] = value;
      break;
    case kRoleJc2:
      rx.jc[1] = value;
      break;
    case kRoleJc3:
      rx.jc[2] = value;
      rx.meaning = decide(index, JcLevel::kOpu1, rx.jc, rx.mfas, rx.mfas, rx.frames);
      break;
    case kRoleNjo:
      if (rx.meaning.data[0]) emit(index, value, position);
      break;
    case kRolePjo:
      if (rx.meaning.data[1]) emit(index, value, position);
      break;
    default:
      break;
  }
  if (++rx.position == frame_bytes) {
    rx.position = 0;
    ++rx.frames;
  }
}

PortReceiver::PortReceiver(const Config& config, int port) : state_(new State(config, port)) {}

PortReceiver::~PortReceiver() = default;

void PortReceiver::push_frame(const uint8_t* frame, uint64_t stream_byte) {
  State& s = *state_;
  const Geometry& g = s.geometry;
  const int c = s.columns;

  for (int i = 0; i < 6; ++i)
    if (frame[i] != kFas[i]) {
      ++s.fas_errors;
      break;
    }
  s.update_multiframe(frame[6]);
  uint8_t copies[3] = {frame[jc_offset(g, 0)], frame[jc_offset(g, 1)], frame[jc_offset(g, 2)]};
  uint64_t number = s.frame_count++;

  if (s.mode_10g) {
    JcMeaning meaning = s.decide(0, JcLevel::kOdu2, copies, s.counter, frame[6], number);
    const int stuff_first = g.payload_columns / 2;
    for (int row = 0; row < 4; ++row) {
      const int base = row * c;
      int first = 16;
      if (row == 3) {
        if (meaning.data[0]) s.emit_10g(frame[base + 15], stream_byte + static_cast<uint64_t>(base + 15));
        if (meaning.data[1]) s.emit_10g(frame[base + 16], stream_byte + static_cast<uint64_t>(base + 16));
        first = 17;
      }
      for (int col = first; col < stuff_first; ++col)
        s.emit_10g(frame[base + col], stream_byte + static_cast<uint64_t>(base + col));
      for (int col = stuff_first + 16; col < c; ++col)
        s.emit_10g(frame[base + col], stream_byte + static_cast<uint64_t>(base + col));
    }
    return;
  }

  // slot from the multiframe counter, never from the received MFAS
  int phase = s.counter & 3;
  JcMeaning meaning = s.decide(phase, JcLevel::kOdu2, copies, s.counter, frame[6], number);
  const int quarter = g.payload_columns / 4;
  for (int row = 0; row < 4; ++row) {
    const int base = row * c;
    if (row == 3 && meaning.data[0])
      s.odu1_byte(phase, frame[base + 15], stream_byte + static_cast<uint64_t>(base + 15));
    for (int i = 0; i < quarter; ++i) {
      for (int t = 0; t < 4; ++t) {
        if (row == 3 && t == phase && ((i == 0 && !meaning.data[1]) || (i == 1 && !meaning.data[2]))) continue;
        int offset = base + 16 + 4 * i + t;
        s.odu1_byte(t, frame[offset], stream_byte + static_cast<uint64_t>(offset));
      }
    }
  }
}

Queue<uint8_t>& PortReceiver::bytes(int channel) { return state_->bytes[static_cast<size_t>(channel & 3)]; }

Queue<JcEvent>& PortReceiver::events(int channel, JcLevel level) {
  return state_->events[static_cast<size_t>(channel & 3)][static_cast<size_t>(level)];
}

const JcCounters& PortReceiver::counters(int channel, JcLevel level) const {
  return state_->counters[static_cast<size_t>(channel & 3)][static_cast<size_t>(level)];
}

void PortReceiver::enable_word_times(bool on) { state_->word_times_on = on; }

Queue<uint64_t>& PortReceiver::word_times(int channel) { return state_->word_times[static_cast<size_t>(channel & 3)]; }

Queue<uint64_t>& PortReceiver::breaks(int channel) { return state_->breaks[static_cast<size_t>(channel & 3)]; }

bool PortReceiver::mf_locked() const { return state_->mf_locked; }

uint8_t PortReceiver::mf_counter() const { return state_->counter; }

uint64_t PortReceiver::mf_reloads() const { return state_->reloads; }

uint64_t PortReceiver::fas_errors() const { return state_->fas_errors; }

bool PortReceiver::odu1_in_frame(int channel) const {
  return state_->mode_10g || state_->odu1[static_cast<size_t>(channel & 3)].state == State::kInFrame;
}

uint64_t PortReceiver::odu1_regains(int channel) const { return state_->odu1[static_cast<size_t>(channel & 3)].regains; }

uint64_t PortReceiver::odu1_frame_losses(int channel) const {
  return state_->odu1[static_cast<size_t>(channel & 3)].losses;
}

void PortReceiver::set_bmp(int channel, bool bmp, uint64_t from_frame) {
  state_->bmp_changes[static_cast<size_t>(channel & 3)].push_back({from_frame, bmp});
}

Queue<Slip>& PortReceiver::slips(int channel) { return state_->slips[static_cast<size_t>(channel & 3)]; }

void PortReceiver::drop_odu1_reference(int channel) { state_->drop_reference(channel & 3); }

void PortReceiver::hold_odu1_references(bool held) { state_->held = held; }

bool PortReceiver::odu1_reference_valid(int channel) const {
  return state_->odu1[static_cast<size_t>(channel & 3)].reference.valid();
}

}  // namespace otn
