#include "tb_slip.h"

#include <algorithm>
#include <set>
#include <stdexcept>

#include "tb_report.h"

namespace tb {

namespace {

constexpr uint32_t kRegHistOverrun = 0x358;
constexpr uint32_t kRegSlipCount = 0x380;
constexpr uint32_t kRegLastSlip = 0x3C0;

// core cycles from slip_valid to a count that a read returns, generous against
// the sequencer of chan_history, which keeps up with events 80 cycles apart
constexpr uint64_t kCountLatency = 96;
constexpr uint64_t kTriggerDelay = 2;
// Source 6 is taken at most 4 cycles after the regain, and trace_ctrl toggles
// its command request 2 cycles after it takes a trigger.
constexpr uint64_t kSource6Limit = 4;
constexpr uint64_t kCommandDelay = 2;

const std::set<std::string> kVerbs = {"slip",        "wait_slips",   "expect_slips",
                                      "clear_slips", "trace_enable", "expect_slip_cause"};

long long number(const std::string& text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::invalid_argument("bad number " + text);
  return value;
}

const char* level(uint32_t value) { return (value >> 16) & 1 ? "ODU2" : "ODU1"; }

int bytes_of(uint32_t value) { return static_cast<int16_t>(value & 0xFFFF); }

}  // namespace

bool slip_verb(const std::string& verb) { return kVerbs.count(verb) != 0; }

uint32_t last_slip_value(int bytes, bool odu2) {
  return (odu2 ? 1u << 16 : 0u) | (static_cast<uint32_t>(bytes) & 0xFFFFu);
}

void check_slip_step(const Step& step) {
  const auto& a = step.args;
  auto count = [&](size_t low, size_t high) {
    if (a.size() < low || a.size() > high) throw std::invalid_argument(step.verb + ": wrong number of arguments");
  };
  if (step.verb == "slip") {
    count(3, 5);
    if (a[0] != "odtu" && a[0] != "odu1" && a[0] != "odu2")
      throw std::invalid_argument("slip odtu|odu1 CHANNEL BYTES [copies M], or slip odu2 PORT BYTES");
    if (parse_list(a[1], a[0] == "odu2" ? otn::kPorts : otn::kChannels).size() != 1)
      throw std::invalid_argument("slip takes one port or channel");
    long long bytes = number(a[2]);
    if (bytes == 0) throw std::invalid_argument("a slip moves at least one byte");
    if (a[0] == "odtu" && (bytes < -3 || bytes > 3))
      throw std::invalid_argument("an ODTU12 decision moves -3 to 3 bytes");
    if (a.size() > 3) {
      if (a[0] != "odtu" || a.size() != 5 || a[3] != "copies")
        throw std::invalid_argument("only slip odtu takes copies M");
      long long copies = number(a[4]);
      if (copies != 3 && copies != 5 && copies != 6 && copies != 7)
        throw std::invalid_argument("copies is a mask of at least two JC copies");
    }
  } else if (step.verb == "wait_slips") {
    count(1, 1);
    parse_time(a[0]);
  } else if (step.verb == "expect_slips") {
    count(3, 6);
    parse_list(a[0], otn::kChannels);
    if (a[1] != "count" || number(a[2]) < 0)
      throw std::invalid_argument("expect_slips LIST count N [value V] [odu2]");
    size_t i = 3;
    if (i < a.size() && a[i] == "value") {
      if (i + 1 >= a.size()) throw std::invalid_argument("value needs a number");
      long long value = number(a[i + 1]);
      if (value < -32768 || value > 32767) throw std::invalid_argument("a slip value is 16 bits");
      i += 2;
    }
    if (i < a.size() && a[i] == "odu2") ++i;
    if (i != a.size()) throw std::invalid_argument("expect_slips LIST count N [value V] [odu2]");
  } else if (step.verb == "clear_slips") {
    count(1, 1);
    parse_list(a[0], otn::kChannels);
  } else if (step.verb == "trace_enable") {
    count(2, 2);
    number(a[0]);
    number(a[1]);
  } else if (step.verb == "expect_slip_cause") {
    count(0, 0);
  }
}

void SlipWatch::attach(int port, otn::LinePort* line) { lines_[static_cast<size_t>(port)] = line; }

void SlipWatch::regain(int framer, uint64_t cycle) {
  if (framer >= 0 && static_cast<size_t>(framer) < regain_cycle_.size()) regain_cycle_[static_cast<size_t>(framer)] = cycle;
}

void SlipWatch::device_slip(int channel, uint32_t value, uint64_t cycle) {
  check_triggers(cycle);
  value &= 0x1FFFF;
  log_.push_back({channel, value, cycle});
  trigger_due_[static_cast<size_t>(channel)] = static_cast<int64_t>(cycle);
  otn::LinePort* port = line(channel);
  if (port == nullptr || port->slips(channel).empty()) {
    Report::get().fail("channel %d: %s slip of %d bytes at chan_history, the model found none", channel, level(value),
                       bytes_of(value));
    return;
  }
  otn::Slip want = port->slips(channel).pop();
  if (want.last_slip() != value) {
    Report::get().fail("channel %d: %s slip of %d bytes at chan_history, the model found an %s slip of %d bytes",
                       channel, level(value), bytes_of(value), want.odu2 ? "ODU2" : "ODU1", want.value);
    return;
  }
  ++matched_;
  Report::get().note("channel %d: %s slip of %d bytes", channel, level(value), bytes_of(value));
}

void SlipWatch::slip_trigger(uint32_t channels, uint64_t cycle) {
  check_triggers(cycle);
  for (int c = 0; c < otn::kChannels; ++c) {
    if (!((channels >> c) & 1)) continue;
    int64_t& due = trigger_due_[static_cast<size_t>(c)];
    if (due < 0) Report::get().fail("channel %d: slip_trigger without a slip", c);
    due = -1;
  }
}

// a slip must give its trigger pulse within two cycles
void SlipWatch::check_triggers(uint64_t cycle) {
  for (int c = 0; c < otn::kChannels; ++c) {
    int64_t& due = trigger_due_[static_cast<size_t>(c)];
    if (due >= 0 && cycle > static_cast<uint64_t>(due) + kTriggerDelay) {
      Report::get().fail("channel %d: no slip_trigger within %llu cycles of the slip at core cycle %lld", c,
                         static_cast<unsigned long long>(kTriggerDelay), static_cast<long long>(due));
      due = -1;
    }
  }
}

// The trigger command of source 6 is timed from the regain of the framer
// that found the latest slip of a masked channel.
void SlipWatch::trace_trigger(int source, uint64_t cycle) {
  if (source != 6) return;
  const DeviceSlip* cause = nullptr;
  for (auto it = log_.rbegin(); it != log_.rend() && cause == nullptr; ++it)
    if (it->cycle <= cycle && ((trace_mask_ >> it->channel) & 1)) cause = &*it;
  if (cause == nullptr) {
    Report::get().fail("trace trigger source 6 without a slip of a channel in TRACE_CHAN_MASK %04x", trace_mask_);
    return;
  }
  bool odu2 = (cause->value >> 16) & 1;
  size_t framer = odu2 ? otn::kChannels + static_cast<size_t>(cause->channel / 4) : static_cast<size_t>(cause->channel);
  uint64_t regain = regain_cycle_[framer];
  if (regain == 0 || regain > cause->cycle) {
    Report::get().fail("trace trigger source 6: no regain of the framer seen before the slip of channel %d",
                       cause->channel);
    return;
  }
  uint64_t lag = cycle - regain;
  largest_lag_ = std::max(largest_lag_, lag);
  ++source6_;
  Report::get().note("trace trigger source 6 sent %llu cycles after the %s framer of channel %d regained frame",
                     static_cast<unsigned long long>(lag), odu2 ? "ODU2" : "ODU1", cause->channel);
  if (lag > kSource6Limit + kCommandDelay)
    Report::get().fail("trace trigger source 6 sent %llu cycles after the regain, so taken after %llu, limit %llu",
                       static_cast<unsigned long long>(lag), static_cast<unsigned long long>(lag - kCommandDelay),
                       static_cast<unsigned long long>(kSource6Limit));
}

void SlipWatch::core_reset() {
  log_.clear();
  cleared_.fill({});
  trigger_due_.fill(-1);
  plans_.clear();
  for (int c = 0; c < otn::kChannels; ++c)
    if (line(c) != nullptr) line(c)->slips(c).clear();
}

uint64_t SlipWatch::model_regains(int framer) const {
  if (framer >= otn::kChannels) {
    const otn::LinePort* port = lines_[static_cast<size_t>(framer - otn::kChannels)];
    return port == nullptr ? 0 : port->framer().regains();
  }
  otn::LinePort* port = line(framer);
  return port == nullptr ? 0 : port->receiver().odu1_regains(framer);
}

void SlipWatch::planned(int framer) { plans_.push_back({framer, model_regains(framer)}); }

// every framer that a slip step disturbed has regained frame in the model,
// and the device has reported every slip that the model found
bool SlipWatch::settled(std::string* missing) {
  bool all = true;
  for (const Plan& plan : plans_)
    if (model_regains(plan.framer) <= plan.regains) {
      all = false;
      if (missing)
        *missing += (plan.framer >= otn::kChannels ? " ODU2 framer of port " + std::to_string(plan.framer - otn::kChannels)
                                                   : " ODU1 framer of channel " + std::to_string(plan.framer)) +
                    " in the model";
    }
  for (int c = 0; c < otn::kChannels; ++c)
    if (line(c) != nullptr && !line(c)->slips(c).empty()) {
      all = false;
      if (missing) *missing += " slip of channel " + std::to_string(c) + " at the device";
    }
  if (all) plans_.clear();
  return all;
}

void SlipWatch::read_count(int channel, bool check_count, uint32_t count, int line_number) {
  ++pending_;
  access_(false, kRegSlipCount + 4 * static_cast<uint32_t>(channel), 0,
          [this, channel, check_count, count, line_number](uint32_t data, uint64_t present, uint64_t ack) {
            --pending_;
            ++reads_;
            const Window& clear = cleared_[static_cast<size_t>(channel)];
            uint64_t surely = 0;
            uint64_t maybe = 0;
            for (const DeviceSlip& slip : log_) {
              if (slip.channel != channel) continue;
              if (slip.cycle > clear.ack && slip.cycle + kCountLatency < present) ++surely;
              if (slip.cycle + kCountLatency >= clear.present && slip.cycle <= ack) ++maybe;
            }
            if (data < surely || data > maybe)
              Report::get().fail("channel %d: SLIP_COUNT reads %u, the slips since its clear give %llu to %llu", channel,
                                 data, static_cast<unsigned long long>(surely), static_cast<unsigned long long>(maybe));
            else if (check_count && data != count)
              Report::get().fail("expect_slips (line %d): channel %d: SLIP_COUNT reads %u, the case expects %u",
                                 line_number, channel, data, count);
          });
}

void SlipWatch::read_last(int channel, bool check_last, uint32_t last, int line_number) {
  ++pending_;
  access_(false, kRegLastSlip + 4 * static_cast<uint32_t>(channel), 0,
          [this, channel, check_last, last, line_number](uint32_t data, uint64_t present, uint64_t ack) {
            --pending_;
            ++reads_;
            uint32_t before = 0;
            bool late = false;
            uint32_t late_value = 0;
            for (const DeviceSlip& slip : log_) {
              if (slip.channel != channel) continue;
              if (slip.cycle + kCountLatency < present) {
                before = slip.value;
              } else if (slip.cycle <= ack) {
                late = true;
                late_value = slip.value;
              }
            }
            if (data != before && !(late && data == late_value))
              Report::get().fail("channel %d: LAST_SLIP reads %05x, the last slip at chan_history was %05x", channel,
                                 data, before);
            else if (check_last && data != last)
              Report::get().fail("expect_slips (line %d): channel %d: LAST_SLIP reads %05x, the case expects %05x",
                                 line_number, channel, data, last);
          });
}

void SlipWatch::expect(const std::vector<int>& channels, uint32_t count, bool check_last, uint32_t last,
                       int line_number) {
  for (int c : channels) {
    read_count(c, true, count, line_number);
    read_last(c, check_last, last, line_number);
  }
}

// any value clears, so each write carries another
void SlipWatch::clear(const std::vector<int>& channels) {
  for (int c : channels) {
    ++pending_;
    access_(true, kRegSlipCount + 4 * static_cast<uint32_t>(c), 0xA5A50000u | static_cast<uint32_t>(c),
            [this, c](uint32_t, uint64_t present, uint64_t ack) {
              --pending_;
              cleared_[static_cast<size_t>(c)] = {present, ack};
            });
  }
}

void SlipWatch::final_reads() {
  ++pending_;
  access_(false, kRegHistOverrun, 0, [this](uint32_t data, uint64_t, uint64_t) {
    --pending_;
    if (data != 0) Report::get().fail("HIST_OVERRUN reads %u, history or slip events may have been lost", data);
  });
  for (int c = 0; c < otn::kChannels; ++c) {
    read_count(c, false, 0, 0);
    read_last(c, false, 0, 0);
  }
}

void SlipWatch::finish() {
  check_triggers(UINT64_MAX - kTriggerDelay - 1);
  for (int c = 0; c < otn::kChannels; ++c) {
    if (line(c) == nullptr) continue;
    otn::Queue<otn::Slip>& model = line(c)->slips(c);
    if (!model.empty())
      Report::get().fail("channel %d: the model found %zu slips that chan_history never saw, the first %s of %d bytes",
                         c, model.size(), model.front().odu2 ? "ODU2" : "ODU1", model.front().value);
  }
  if (source6_ != 0)
    Report::get().note("trigger source 6 checked %llu times, at most %llu cycles from the regain to the command",
                       static_cast<unsigned long long>(source6_), static_cast<unsigned long long>(largest_lag_));
}

// The words of the image were compared with the line data by trace_check raw.
void SlipWatch::check_cause(const std::vector<otn::LinePort::SlipCause>& causes, const RawImage& image,
                            int line_number) {
  if (!((image.status >> 1) & 1) || ((image.status >> 8) & 0xF) != 6)
    Report::get().fail("expect_slip_cause (line %d): TRACE_STATUS %08x, expected a capture triggered by source 6",
                       line_number, image.status);
  if ((image.stop - image.trigger) % image.words != image.post % image.words)
    Report::get().fail("expect_slip_cause (line %d): stop %06x is not TRACE_POST_COUNT %u past the trigger %06x",
                       line_number, image.stop, image.post, image.trigger);
  if (image.end_edge == 0 || causes.empty()) {
    Report::get().fail("expect_slip_cause (line %d): no raw image placed or no ODTU12 slip sent on its port",
                       line_number);
    return;
  }
  uint32_t oldest = (image.status >> 3) & 1 ? image.stop : 0;
  uint64_t trigger_edge = image.first_edge + 4 * static_cast<uint64_t>((image.trigger - oldest) % image.words);
  const otn::LinePort::SlipCause& cause = causes.back();
  for (size_t copy = 0; copy < 3; ++copy) {
    if (!((cause.slip.copies >> copy) & 1)) continue;
    uint64_t edge = cause.edge[copy];
    Report::get().note("JC%zu of channel %d (ODU2 frame %llu) left the pins %lld words before the trigger word", copy + 1,
                       cause.slip.channel, static_cast<unsigned long long>(cause.slip.frame),
                       (static_cast<long long>(trigger_edge) - static_cast<long long>(edge)) / 4);
    if (edge < image.first_edge || edge + 18 > image.end_edge || edge >= trigger_edge)
      Report::get().fail("expect_slip_cause (line %d): the block of JC%zu left at line edge %llu, the image covers %llu "
                         "to %llu with the trigger word at %llu", line_number, copy + 1,
                         static_cast<unsigned long long>(edge), static_cast<unsigned long long>(image.first_edge),
                         static_cast<unsigned long long>(image.end_edge), static_cast<unsigned long long>(trigger_edge));
  }
}

bool SlipWatch::total(const std::string& name, uint64_t* value) const {
  if (name == "slips") *value = matched_;
  else if (name == "slip_triggers") *value = source6_;
  else if (name == "slip_reads") *value = reads_;
  else return false;
  return true;
}

}  // namespace tb
