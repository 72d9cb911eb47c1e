#include "Vtrace_harness.h"
#include "sdram_model.h"
#include "verilated.h"

#include <algorithm>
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

namespace {

// registers
constexpr unsigned TRACE_CTRL = 0x400;
constexpr unsigned TRACE_CMD = 0x404;
constexpr unsigned TRACE_CHAN_MASK = 0x408;
constexpr unsigned TRACE_TRIG_EN = 0x40C;
constexpr unsigned TRACE_STATUS = 0x410;
constexpr unsigned TRACE_STOP_ADDR = 0x414;
constexpr unsigned TRACE_TRIG_ADDR = 0x418;
constexpr unsigned TRACE_WRITTEN = 0x41C;
constexpr unsigned TRACE_POST_COUNT = 0x420;
constexpr unsigned TRACE_LOST = 0x424;
constexpr unsigned SDRAM_STATUS = 0x428;

constexpr uint32_t STATUS_RUNNING = 1u << 0, STATUS_TRIGGERED = 1u << 1, STATUS_STOPPED = 1u << 2,
                   STATUS_WRAPPED = 1u << 3, STATUS_SDRAM_READY = 1u << 4, STATUS_OVERFLOW = 1u << 5,
                   STATUS_LOST = 1u << 6;

constexpr uint32_t BUFFER_WORDS = 1u << 24;

int failures = 0;
std::map<std::string, int> failed_checks;

void pass(const std::string& check, const std::string& detail) {
    std::printf("PASS %s: %s\n", check.c_str(), detail.c_str());
}

void fail(const std::string& check, const std::string& detail) {
    failures++;
    if (failed_checks[check]++ < 5) std::printf("FAIL %s: %s\n", check.c_str(), detail.c_str());
}

void expect(bool condition, const std::string& check, const std::string& detail) {
    if (condition) pass(check, detail);
    else fail(check, detail);
}

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
    return text;
}

// trace word address to the SDRAM back door, as sdram_ctrl maps it
uint32_t model_index(uint32_t address) {
    return sdram::word_index(address >> 9 & 3u, address >> 11 & 0x1FFFu, address & 0x1FFu);
}

uint16_t raw_value(unsigned port, uint64_t n) {
    uint64_t x = (n + 1) * 0x9E3779B97F4A7C15ull ^ (uint64_t(port) + 1) * 0xC2B2AE3D27D4EB4Full;
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ull;
    x ^= x >> 32;
    return uint16_t(x);
}

struct Record {
    uint32_t word[4];
    uint64_t cycle;  // core cycle of the event
};

bool same_fields(const Record& a, const Record& b) {
    return a.word[0] == b.word[0] && a.word[1] == b.word[1] && a.word[2] == b.word[2];
}

std::string describe(const Record& r) {
    char text[120];
    std::snprintf(text, sizeof text, "kind %u channel %u frame %u word1 %08x word2 %08x", r.word[0] >> 28,
                  r.word[0] >> 24 & 15u, r.word[0] & 0xFFFFFFu, r.word[1], r.word[2]);
    return text;
}

struct Clock {
    double period, next_rise, next_fall;
    bool running = true;
};

struct Options {
    std::string fault;          // a fault in the testbench's own input, for its checks
    bool samples_per_frame = true;
    bool fpga_view = false;
    bool full = false;
    uint32_t seed = 1;
};

class Bench {
public:
    Bench(int argc, char** argv, const Options& options) : options_(options), random_(options.seed) {
        context_.reset(new VerilatedContext);
        context_->commandArgs(argc, argv);
        top_.reset(new Vtrace_harness(context_.get()));
        sdram::SdramTiming timing = sdram::SdramTiming::at(10.0, 20e-6);
        timing.power_up = 20000;
        timing.init_refreshes = 8;
        model_.reset(new sdram::SdramModel(timing));
        model_->set_log(nullptr);

        // independent clocks, each with its own offset and phase
        core_ = {20000.0 * (1 + 13e-6), 3100.0, 0};
        sdram_ = {10000.0, 1700.0, 0};
        double rx_period = options.fpga_view ? 5000.0 : 10000.0;
        const double offsets[4] = {20e-6, -20e-6, 7e-6, -11e-6};
        for (int p = 0; p < 4; p++) rx_[p] = {rx_period * (1 + offsets[p]), 900.0 + 1300.0 * p, 0};
        for (Clock* c : all_clocks()) c->next_fall = c->next_rise + c->period / 2;
    }

    Vtrace_harness& top() { return *top_; }
    sdram::SdramModel& model() { return *model_; }
    uint64_t core_cycle() const { return core_cycle_; }
    uint64_t rx_count(unsigned port) const { return rx_count_[port]; }

    // one clock edge, the earliest of every clock
    void advance() {
        double when = 1e300;
        for (Clock* c : all_clocks())
            if (c->running) when = std::min({when, c->next_rise, c->next_fall});
        Vtrace_harness& t = *top_;

        bool core_rise = false, sdram_rise = false, rx_rise[4] = {};
        auto edge = [&](Clock& c, bool& rise) {
            if (!c.running) return 0;
            if (c.next_fall == when) {
                c.next_fall += c.period;
                return -1;
            }
            if (c.next_rise == when) {
                c.next_rise += c.period;
                rise = true;
                return 1;
            }
            return 0;
        };
        int e;
        if ((e = edge(core_, core_rise))) t.core_clk = e > 0;
        if ((e = edge(sdram_, sdram_rise))) t.sdram_clk = e > 0;
        for (int p = 0; p < 4; p++)
            if ((e = edge(rx_[p], rx_rise[p]))) t.rx_clk = (t.rx_clk & ~(1u << p)) | (e > 0 ? 1u << p : 0u);
        t.eval();

        if (sdram_rise) after_sdram_edge();
        for (int p = 0; p < 4; p++)
            if (rx_rise[p]) after_rx_edge(p);
        if (core_rise) after_core_edge();
        t.eval();
        now_ = when;
    }

    void run_core(uint64_t cycles) {
        uint64_t end = core_cycle_ + cycles;
        while (core_cycle_ < end) advance();
    }

    bool run_until(const std::function<bool()>& done, uint64_t core_cycles) {
        uint64_t end = core_cycle_ + core_cycles;
        while (!done() && core_cycle_ < end) advance();
        return done();
    }

    // register access through the core_clk handshake
    bool reg_access(bool write, unsigned address, uint32_t data, uint32_t& result, uint64_t timeout = 2000) {
        Vtrace_harness& t = *top_;
        reg_done_ = false;
        reg_pending_ = true;
        t.reg_valid = 1;
        t.reg_write = write;
        t.reg_addr = address;
        t.reg_wdata = data;
        t.eval();
        uint64_t start = core_cycle_;
        bool ok = run_until([&] { return reg_done_; }, timeout);
        if (!ok) {
            t.reg_valid = 0;
            reg_pending_ = false;
            fail("register", "no reg_ack within " + std::to_string(timeout) + " cycles for " + hex(address));
        }
        run_core(1);
        reg_latency_ = core_cycle_ - start;
        result = reg_result_;
        return ok;
    }
    void reg_write(unsigned address, uint32_t data) {
        uint32_t ignored;
        reg_access(true, address, data, ignored);
    }
    uint32_t reg_read(unsigned address) {
        uint32_t value = 0;
        reg_access(false, address, 0, value);
        return value;
    }

    // trace read request in the sdram_clk domain
    struct TraceRead {
        bool acked = false, busy = false;
        std::vector<uint32_t> data;
    };
    bool trace_read(uint32_t address, unsigned count, TraceRead& result, uint64_t timeout = 20000) {
        Vtrace_harness& t = *top_;
        read_ = TraceRead();
        read_active_ = true;
        read_count_ = count;
        t.trace_rd_valid = 1;
        t.trace_rd_addr = address;
        t.trace_rd_count = count;
        t.eval();
        bool ok = run_until([&] { return read_.acked && (read_.busy || read_.data.size() >= read_count_); },
                            timeout);
        run_core(200);
        read_active_ = false;
        result = read_;
        if (!ok) t.trace_rd_valid = 0;
        return ok;
    }

    // event generator
    void events(bool on) { events_on_ = on; }
    std::vector<Record> expected;
    uint16_t channel_mask = 0xFFFF;
    bool inject_invalid = false;   // next kind 1 event on channel 5 carries the invalid flag
    uint64_t invalid_cycle = 0;
    uint64_t event_records_made = 0;
    unsigned event_spacing = 200;  // average core cycles between justification events
    uint32_t burst_channels = 0xFFFF;  // channels that sample together every 1024 cycles
    uint64_t source_spacing = 320;     // least core cycles between two events of one source
    bool samples_per_frame = true;     // kind 2 at frame starts, else at dpll_sample

    // raw input drive, with one value of a port flipped on request
    bool rx_drive = true;
    int corrupt_port = -1;

    // resets
    void core_reset(bool asserted) {
        top_->core_rst_n = !asserted;
        if (asserted) {
            top_->reg_valid = 0;
            reg_pending_ = false;
        }
        top_->eval();
    }
    void sdram_reset(bool asserted) {
        top_->sdram_rst_n = !asserted;
        top_->eval();
    }
    void rx_reset(unsigned port, bool asserted) {
        top_->rx_rst_n = asserted ? (top_->rx_rst_n & ~(1u << port)) : (top_->rx_rst_n | (1u << port));
        top_->eval();
    }

    uint64_t data_in_reset = 0, acks_in_reset = 0;
    uint64_t reg_latency_ = 0;
    uint64_t stray_trace_data = 0;

private:
    std::vector<Clock*> all_clocks() { return {&core_, &sdram_, &rx_[0], &rx_[1], &rx_[2], &rx_[3]}; }

    void after_sdram_edge() {
        Vtrace_harness& t = *top_;
        sdram::SdramPins pins;
        pins.cke = t.sdram_cke;
        pins.cs_n = t.sdram_cs_n;
        pins.ras_n = t.sdram_ras_n;
        pins.cas_n = t.sdram_cas_n;
        pins.we_n = t.sdram_we_n;
        pins.ba = t.sdram_ba;
        pins.a = t.sdram_a;
        pins.dqm = t.sdram_dqm;
        pins.dq_out = t.sdram_dq_out;
        pins.dq_oe = t.sdram_dq_oe;
        t.sdram_dq_in = model_->clock(pins);

        if (!t.sdram_rst_n) {
            if (t.trace_rd_ack || t.trace_data_valid) acks_in_reset++;
            return;
        }
        if (read_drop_) {
            t.trace_rd_valid = 0;
            read_drop_ = false;
        }
        if (t.trace_rd_ack) {
            if (!t.trace_rd_valid || read_.acked) {
                fail("trace_read", "trace_rd_ack without a request");
            } else {
                read_.acked = true;
                read_.busy = t.trace_rd_busy;
                read_drop_ = true;
            }
        }
        if (t.trace_data_valid) {
            if (read_active_ && read_.acked && !read_.busy && read_.data.size() < read_count_)
                read_.data.push_back(t.trace_data);
            else
                stray_trace_data++;
        }
    }

    void after_rx_edge(int p) {
        Vtrace_harness& t = *top_;
        if (options_.fpga_view) rx_phase_[p] ^= 1;
        bool enable = !options_.fpga_view || rx_phase_[p];
        t.rx_en = (t.rx_en & ~(1u << p)) | (enable ? 1u << p : 0u);
        if (enable && rx_drive) {
            uint64_t raw = t.rx_raw;
            uint16_t value = raw_value(p, rx_count_[p]);
            if (corrupt_port == p) {
                value ^= 0x0100;
                corrupt_port = -1;
            }
            raw = (raw & ~(0xFFFFull << (16 * p))) | (uint64_t(value) << (16 * p));
            t.rx_raw = raw;
            rx_count_[p]++;
        }
    }

    void after_core_edge() {
        Vtrace_harness& t = *top_;
        core_cycle_++;

        if (!t.core_rst_n) {
            if (t.reg_ack) acks_in_reset++;
        } else if (reg_drop_) {
            t.reg_valid = 0;
            reg_drop_ = false;
            reg_done_ = true;
        } else if (t.reg_ack) {
            if (!reg_pending_) {
                fail("register", "reg_ack without a request");
            } else {
                reg_result_ = t.reg_rdata;
                reg_pending_ = false;
                reg_drop_ = true;
            }
        }
        drive_events();
    }

    void set_event(VlWide<8>& bus, unsigned channel, uint32_t value) {
        unsigned bit = channel * 16;
        bus[bit / 32] = (bus[bit / 32] & ~(0xFFFFu << (bit % 32))) | (value << (bit % 32));
    }

    // fill, frequency and state change only on cycles 0 and 4 of 16, samples
    // and frame starts come on cycle 8, and no justification event falls next
    // to a frame start, so that no record depends on when within a cycle the
    // unit samples its inputs. Port p starts a frame every 512 + 128p cycles.
    void drive_events() {
        Vtrace_harness& t = *top_;
        for (int w = 0; w < 8; w++) {
            t.odtu_event[w] = 0;
            t.opu_event[w] = 0;
        }
        t.dpll_sample = 0;
        t.clock_lost_event = 0;
        t.fifo_alarm_event = 0;
        t.slip_trigger = 0;
        t.limit_trigger = 0;

        // frames run on while events are off, so no start is made by the switch
        uint64_t phase = core_cycle_ % 16;
        uint32_t frame_starts = 0;
        for (int p = 0; p < 4; p++)
            if (core_cycle_ % (512 + 128 * p) == 8) {
                frame_[p] = (frame_[p] + 1 + p) & 0xFFFFFFu;
                frame_starts |= 1u << p;
            }
        for (int b = 0; b < 3; b++) t.frame_count[b] = 0;
        for (int p = 0; p < 4; p++) {
            unsigned bit = p * 24;
            for (int i = 0; i < 24; i++) {
                unsigned at = bit + i;
                uint32_t v = frame_[p] >> i & 1u;
                t.frame_count[at / 32] = (t.frame_count[at / 32] & ~(1u << (at % 32))) | (v << (at % 32));
            }
        }

        // kind 2 at every frame start for each channel of the port
        if (samples_per_frame)
            for (unsigned c = 0; c < 16; c++)
                if (frame_starts >> (c / 4) & 1)
                    add(2, c,
                        uint32_t(state_[c]) << 28 | (locked_ >> c & 1u) << 27 | (holdover_ >> c & 1u) << 26 | fill_[c],
                        freq_[c]);
        if (!events_on_) return;

        if (core_cycle_ % 16 == 0) {
            unsigned c = random_() % 16;
            fill_[c] = random_() & 0xFFF;
            freq_[c] = uint32_t(random_());
            locked_ ^= (random_() % 4 == 0) << c;
            holdover_ ^= (random_() % 8 == 0) << c;
            for (int i = 0; i < 6; i++) t.chan_fill[i] = 0;
            for (unsigned ch = 0; ch < 16; ch++)
                for (int i = 0; i < 12; i++) {
                    unsigned at = ch * 12 + i;
                    t.chan_fill[at / 32] |= (uint32_t(fill_[ch]) >> i & 1u) << (at % 32);
                }
            for (unsigned ch = 0; ch < 16; ch++) t.chan_freq[ch] = freq_[ch];
            t.dpll_locked = locked_;
            t.holdover = holdover_;
        }
        unsigned changed = random_() % 16;
        if (core_cycle_ % 16 == 4 && random_() % 3 == 0 && spaced(3, changed)) {
            unsigned c = changed;
            unsigned old_state = state_[c];
            unsigned new_state = (old_state + 1 + random_() % 2) % 3;
            state_[c] = new_state;
            uint32_t bits = 0;
            for (unsigned ch = 0; ch < 16; ch++) bits |= state_[ch] << (2 * ch);
            t.chan_state = bits;
            add(3, c, uint32_t(old_state) << 4 | new_state, 0);
        }

        // every channel samples in the same cycle now and then
        if (core_cycle_ % 16 == 8) {
            uint32_t sample = core_cycle_ % 1024 == 8 ? burst_channels : random_() % 2 ? 1u << random_() % 16 : 0u;
            for (unsigned c = 0; c < 16; c++)
                if ((sample >> c & 1) && !spaced(2, c)) sample &= ~(1u << c);
            t.dpll_sample = sample;
            for (unsigned c = 0; c < 16; c++)
                if ((sample >> c & 1) && !samples_per_frame)
                    add(2, c,
                        uint32_t(state_[c]) << 28 | (locked_ >> c & 1u) << 27 | (holdover_ >> c & 1u) << 26 | fill_[c],
                        freq_[c]);
        }

        // justification events, now and then on several channels in one cycle
        if ((phase < 7 || phase > 9) && random_() % event_spacing == 0) {
            unsigned burst = random_() % 8 == 0 ? 1 + random_() % 4 : 1;
            uint32_t used_odtu = 0, used_opu = 0;
            for (unsigned i = 0; i < burst; i++) {
                unsigned c = random_() % 16;
                bool opu = random_() % 2;
                uint32_t& used = opu ? used_opu : used_odtu;
                if ((used >> c & 1) || !spaced(opu ? 1 : 0, c)) continue;
                used |= 1u << c;
                uint32_t code = random_() % 4, action = random_() % 4, disagree = random_() % 3;
                uint32_t invalid = 0, mfas = random_() & 0xFF;
                if (inject_invalid && c == 5) {
                    invalid = 1;
                    inject_invalid = false;
                    invalid_cycle = core_cycle_;
                }
                uint32_t value = 1u << 15 | code << 13 | action << 11 | disagree << 9 | invalid << 8 | mfas;
                set_event(opu ? t.opu_event : t.odtu_event, c, value);
                add(1, c,
                    uint32_t(opu) << 31 | code << 24 | action << 20 | disagree << 16 | invalid << 12 | mfas, 0);
            }
        }
    }

    // sources are ODTU12 events, OPU1 events, samples and state changes of each channel
    bool spaced(unsigned source, unsigned channel) {
        uint64_t& last = last_event_[source][channel];
        if (last && core_cycle_ - last < source_spacing) return false;
        last = core_cycle_;
        return true;
    }

    void add(unsigned kind, unsigned channel, uint32_t word1, uint32_t word2) {
        if (!(channel_mask >> channel & 1)) return;
        Record r;
        r.word[0] = uint32_t(kind) << 28 | channel << 24 | frame_[channel / 4];
        r.word[1] = word1;
        r.word[2] = word2;
        r.word[3] = 0;
        r.cycle = core_cycle_;
        expected.push_back(r);
        event_records_made++;
    }

    Options options_;
    std::mt19937 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtrace_harness> top_;
    std::unique_ptr<sdram::SdramModel> model_;
    Clock core_, sdram_, rx_[4];
    double now_ = 0;
    uint64_t core_cycle_ = 0;
    uint64_t rx_count_[4] = {};
    bool rx_phase_[4] = {};

    bool reg_pending_ = false, reg_drop_ = false, reg_done_ = false;
    uint32_t reg_result_ = 0;

    TraceRead read_;
    bool read_active_ = false, read_drop_ = false;
    unsigned read_count_ = 0;

    bool events_on_ = false;
    uint32_t frame_[4] = {100, 2000, 30000, 400000};
    uint16_t fill_[16] = {};
    uint32_t freq_[16] = {};
    uint16_t locked_ = 0, holdover_ = 0;
    unsigned state_[16] = {};
    uint64_t last_event_[4][16] = {};
};

uint32_t peek(Bench& bench, uint32_t address) {
    return bench.model().peek(model_index(address % BUFFER_WORDS));
}

void power_up(Bench& bench) {
    Vtrace_harness& t = bench.top();
    t.core_rst_n = 0;
    t.sdram_rst_n = 0;
    t.sdram_cold_n = 0;
    t.rx_rst_n = 0;
    t.eval();
    bench.run_core(20);
    t.core_rst_n = 1;
    t.sdram_rst_n = 1;
    t.sdram_cold_n = 1;
    t.rx_rst_n = 0xF;
    t.eval();
    bench.run_core(10);
    bool ready = bench.run_until([&] { return t.sdram_ready; }, 30000);
    bench.run_core(50);
    uint32_t status = bench.reg_read(TRACE_STATUS);
    uint32_t sdram_status = bench.reg_read(SDRAM_STATUS);
    expect(ready && (status & STATUS_SDRAM_READY) && (sdram_status & 1), "registers",
           "SDRAM ready, TRACE_STATUS " + hex(status) + ", SDRAM_STATUS " + hex(sdram_status));
    uint32_t mask = bench.reg_read(TRACE_CHAN_MASK), trig = bench.reg_read(TRACE_TRIG_EN),
             post = bench.reg_read(TRACE_POST_COUNT), control = bench.reg_read(TRACE_CTRL);
    expect(mask == 0xFFFF && trig == 1 && post == 0x00800000 && control == 0, "registers",
           "defaults: TRACE_CTRL " + hex(control) + ", CHAN_MASK " + hex(mask) + ", TRIG_EN " + hex(trig) +
               ", POST_COUNT " + hex(post));
}

bool wait_stopped(Bench& bench, uint64_t core_cycles) {
    uint64_t end = bench.core_cycle() + core_cycles;
    while (bench.core_cycle() < end) {
        bench.run_core(500);
        if (bench.reg_read(TRACE_STATUS) & STATUS_STOPPED) return true;
    }
    return false;
}

// records are matched to events by cycle and fields, because records of
// different sources can leave in any order. Near the stop, events younger
// than 4096 cycles may still wait in their slots and are not required.
void compare_records(Bench& bench, uint32_t first_word, uint32_t words, bool stopped_by_trigger) {
    std::vector<Record> seen;
    for (uint32_t a = 0; a + 4 <= words; a += 4) {
        Record r;
        for (int i = 0; i < 4; i++) r.word[i] = peek(bench, first_word + a + i);
        seen.push_back(r);
    }
    const std::vector<Record>& want = bench.expected;
    std::string where = std::to_string(seen.size()) + " records written, " + std::to_string(want.size()) + " made";
    if (seen.empty() || want.empty()) {
        fail("event_records", "nothing to compare: " + where);
        return;
    }

    uint32_t earliest = seen[0].word[3];
    for (const Record& r : seen)
        if (int32_t(r.word[3] - earliest) < 0) earliest = r.word[3];
    uint32_t offset = earliest - uint32_t(want[0].cycle);

    std::multimap<uint64_t, size_t> by_cycle;
    for (size_t j = 0; j < want.size(); j++) by_cycle.emplace(want[j].cycle, j);
    std::vector<bool> used(want.size(), false);
    size_t wrong_fields = 0, wrong_cycle = 0;
    uint64_t latest = 0;
    for (size_t i = 0; i < seen.size(); i++) {
        const Record& r = seen[i];
        uint64_t cycle = uint32_t(r.word[3] - offset);
        latest = std::max(latest, cycle);
        bool found = false;
        auto range = by_cycle.equal_range(cycle);
        for (auto it = range.first; it != range.second && !found; ++it)
            if (!used[it->second] && same_fields(r, want[it->second])) {
                used[it->second] = true;
                found = true;
            }
        if (found) continue;

        // the same fields at another cycle is a wrong stamp
        size_t other = want.size();
        for (size_t j = 0; j < want.size(); j++)
            if (!used[j] && same_fields(r, want[j]) && want[j].cycle + 4096 > cycle && cycle + 4096 > want[j].cycle) {
                other = j;
                break;
            }
        if (other < want.size()) {
            used[other] = true;
            if (wrong_cycle++ < 3)
                fail("event_timestamp", "record " + std::to_string(i) + " (" + describe(r) + ") stamped " +
                                            hex(r.word[3]) + ", its event came at " +
                                            hex(uint32_t(want[other].cycle) + offset));
        } else if (wrong_fields++ < 3) {
            fail("event_records", "record " + std::to_string(i) + " " + describe(r) + " stamped " + hex(r.word[3]) +
                                      " matches no event");
        }
    }

    size_t missing = 0;
    for (size_t j = 0; j < want.size(); j++) {
        bool required = !stopped_by_trigger || want[j].cycle + 4096 < latest;
        if (required && !used[j] && missing++ < 3)
            fail("event_records", "event " + describe(want[j]) + " at cycle " + std::to_string(want[j].cycle) +
                                      " has no record");
    }
    expect(wrong_fields == 0 && missing == 0, "event_records", where + ", compared field by field");
    expect(wrong_cycle == 0, "event_timestamp", "every record carries the core cycle of its event");
}

void event_mode(Bench& bench) {
    bench.reg_write(TRACE_CTRL, 0);
    bench.reg_write(TRACE_CHAN_MASK, 0xA5F7);
    bench.channel_mask = 0xA5F7;
    bench.reg_write(TRACE_TRIG_EN, 1u | 1u << 4);
    const uint32_t post = 4000;
    bench.reg_write(TRACE_POST_COUNT, post);
    bench.expected.clear();
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(100);
    bench.events(true);

    bench.run_core(20000);
    uint32_t running = bench.reg_read(TRACE_STATUS);
    bench.inject_invalid = true;
    bool stopped = wait_stopped(bench, 60000);
    bench.events(false);
    bench.run_core(2000);

    uint32_t status = bench.reg_read(TRACE_STATUS), stop = bench.reg_read(TRACE_STOP_ADDR),
             trig = bench.reg_read(TRACE_TRIG_ADDR), written = bench.reg_read(TRACE_WRITTEN),
             lost = bench.reg_read(TRACE_LOST);
    expect((running & STATUS_RUNNING) && !(running & STATUS_TRIGGERED) && stopped &&
               (status & STATUS_TRIGGERED) && !(status & STATUS_RUNNING) && (status >> 8 & 15) == 4,
           "event_trigger",
           "invalid JC on channel 5 triggered, status " + hex(status) + " (running " + hex(running) + ")");
    expect(stop - trig == post || stop - trig == post + 1, "event_trigger",
           "stop " + hex(stop) + " trigger " + hex(trig) + ", post count " + std::to_string(post));
    expect(written == stop && lost == 0 && !(status & (STATUS_LOST | STATUS_WRAPPED)), "event_trigger",
           "written " + std::to_string(written) + ", lost " + std::to_string(lost));

    // events made after the stop are not in the buffer
    compare_records(bench, 0, stop, true);

    // the trigger record lies between the trigger address and the stop
    uint32_t found = UINT32_MAX;
    for (uint32_t a = 0; a + 4 <= stop; a += 4)
        if ((peek(bench, a + 1) >> 12 & 1) && (peek(bench, a) >> 24 & 15) == 5 && (peek(bench, a) >> 28) == 1) {
            found = a;
            break;
        }
    expect(found != UINT32_MAX && found + 64 >= trig && found <= trig + 256, "event_trigger",
           "record of the trigger event at word " + hex(found) + ", trigger address " + hex(trig));
}

// justification events every other cycle on average, more than the store
// takes, so records are lost and every loss is counted
void event_overload(Bench& bench) {
    bench.reg_write(TRACE_CTRL, 0);
    bench.reg_write(TRACE_CHAN_MASK, 0xFFFF);
    bench.channel_mask = 0xFFFF;
    bench.reg_write(TRACE_TRIG_EN, 1);
    bench.reg_write(TRACE_POST_COUNT, 64);
    bench.reg_read(TRACE_LOST);
    bench.reg_write(TRACE_LOST, 0);
    bench.expected.clear();
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(100);
    bench.event_spacing = 2;
    bench.source_spacing = 0;
    bench.events(true);
    bench.run_core(20000);
    bench.events(false);
    bench.event_spacing = 200;
    bench.source_spacing = 320;
    bench.run_core(200);
    uint64_t stop_cycle = bench.core_cycle();
    bench.reg_write(TRACE_CMD, 4);
    bool stopped = wait_stopped(bench, 20000);
    uint32_t status = bench.reg_read(TRACE_STATUS), written = bench.reg_read(TRACE_WRITTEN),
             lost = bench.reg_read(TRACE_LOST);
    uint64_t made = 0;
    for (const Record& r : bench.expected) made += r.cycle <= stop_cycle;
    bool counted = stopped && written % 4 == 0 && uint64_t(written / 4) + lost == made;
    expect(counted && lost > 0 && (status & STATUS_LOST), "event_lost",
           std::to_string(made) + " records made, " + std::to_string(written / 4) + " written, " +
               std::to_string(lost) + " counted lost, status " + hex(status));
}

// every raw word is two consecutive cycles of the port, earlier in bits 31:16
struct RawCheck {
    uint64_t words = 0, runs = 0, wrong = 0;
    uint64_t first_cycle = 0;
};

bool find_cycle(unsigned port, uint32_t word, uint64_t limit, uint64_t& cycle) {
    for (uint64_t n = 0; n + 1 < limit; n++)
        if (raw_value(port, n) == word >> 16 && raw_value(port, n + 1) == (word & 0xFFFF)) {
            cycle = n;
            return true;
        }
    return false;
}

RawCheck check_raw(Bench& bench, unsigned port, uint32_t first, uint64_t words, uint64_t limit, bool allow_gaps) {
    RawCheck result;
    uint64_t n = 0;
    bool placed = false;
    for (uint64_t k = 0; k < words; k++) {
        uint32_t word = peek(bench, uint32_t(first + k));
        bool match = placed && raw_value(port, n) == word >> 16 && raw_value(port, n + 1) == (word & 0xFFFF);
        if (!match) {
            uint64_t at;
            if ((!placed || allow_gaps) && find_cycle(port, word, limit, at) && (!placed || at > n)) {
                n = at;
                placed = true;
                result.runs++;
                if (result.runs == 1) result.first_cycle = at;
            } else {
                if (result.wrong++ < 3)
                    fail("raw_data", "word " + hex(first + k) + " = " + hex(word) + " is not the next two cycles of port " +
                                         std::to_string(port));
                if (placed) n += 2;
                continue;
            }
        }
        n += 2;
        result.words++;
    }
    return result;
}

void raw_mode(Bench& bench, unsigned port) {
    const uint32_t post = 30000;
    bench.reg_write(TRACE_CTRL, 1u | port << 4);
    bench.reg_write(TRACE_TRIG_EN, 1);
    bench.reg_write(TRACE_POST_COUNT, post);
    uint32_t control = bench.reg_read(TRACE_CTRL);
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(10000);

    // a trace read while capture runs is refused and leaves the capture alone
    Bench::TraceRead refused;
    bool answered = bench.trace_read(0, 64, refused);
    expect(answered && refused.acked && refused.busy && refused.data.empty(), "busy_read",
           "trace read during capture answered busy with no data");

    bench.run_core(5000);
    uint64_t trigger_rx = bench.rx_count(port);
    bench.reg_write(TRACE_CMD, 2);
    bool stopped = wait_stopped(bench, 40000);
    uint32_t status = bench.reg_read(TRACE_STATUS), stop = bench.reg_read(TRACE_STOP_ADDR),
             trig = bench.reg_read(TRACE_TRIG_ADDR), written = bench.reg_read(TRACE_WRITTEN);
    expect(control == (1u | port << 4) && stopped && (status & STATUS_TRIGGERED) && !(status & STATUS_WRAPPED) &&
               !(status & STATUS_OVERFLOW) && (status >> 8 & 15) == 0,
           "raw_trigger", "register trigger stopped the capture, status " + hex(status));
    expect(stop - trig == post || stop - trig == post + 1, "raw_trigger",
           "stop " + hex(stop) + " trigger " + hex(trig) + ", post count " + std::to_string(post));
    expect(written == stop, "raw_trigger", "TRACE_WRITTEN " + std::to_string(written));

    RawCheck raw = check_raw(bench, port, 0, stop, bench.rx_count(port), false);
    expect(raw.wrong == 0 && raw.runs == 1 && raw.words == stop, "raw_data",
           std::to_string(raw.words) + " words bit-exact from port " + std::to_string(port) + ", one run");

    // the word at the trigger address was captured near the trigger
    uint64_t trig_cycle = raw.first_cycle + 2 * uint64_t(trig);
    int64_t distance = int64_t(trigger_rx) - int64_t(trig_cycle);
    expect(distance > -64 && distance < 8192, "raw_trigger",
           "trigger address holds line cycle " + std::to_string(trig_cycle) + ", trigger written at " +
               std::to_string(trigger_rx));

    // reads after the stop, through the trace read port
    bool reads_ok = true;
    const uint32_t starts[3] = {0, stop - 256, trig + 3};
    const unsigned counts[3] = {256, 256, 37};
    for (int i = 0; i < 3; i++) {
        Bench::TraceRead got;
        bool ok = bench.trace_read(starts[i], counts[i], got);
        bool same = ok && !got.busy && got.data.size() == counts[i];
        for (unsigned k = 0; same && k < counts[i]; k++) same = got.data[k] == peek(bench, starts[i] + k);
        if (!same) {
            reads_ok = false;
            fail("trace_read", "read of " + std::to_string(counts[i]) + " words at " + hex(starts[i]) +
                                   (got.busy ? " refused busy" : " returned " + std::to_string(got.data.size()) +
                                                                     " words or wrong data"));
        }
    }
    expect(reads_ok && bench.stray_trace_data == 0, "trace_read",
           "three reads after the stop match the SDRAM, no data without a request");
}

void resets(Bench& bench, unsigned port, const Options& options) {
    Vtrace_harness& t = bench.top();
    const uint32_t post = 8000;

    // another port's line reset in mid-capture leaves the capture exact
    bench.reg_write(TRACE_CTRL, 1u | port << 4);
    bench.reg_write(TRACE_POST_COUNT, post);
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(3000);
    unsigned other = (port + 1) % 4;
    bench.rx_reset(other, true);
    bench.run_core(40);
    bench.rx_reset(other, false);
    bench.run_core(3000);
    bench.reg_write(TRACE_CMD, 2);
    bool stopped = wait_stopped(bench, 40000);
    uint32_t stop = bench.reg_read(TRACE_STOP_ADDR);
    RawCheck raw = check_raw(bench, port, 0, stop, bench.rx_count(port), false);
    expect(stopped && raw.wrong == 0 && raw.runs == 1 && raw.words == stop, "reset_rx_other",
           "line reset of port " + std::to_string(other) + " during capture, " + std::to_string(raw.words) +
               " words exact");

    // the captured port's own line reset leaves a gap, and capture goes on after it
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(3000);
    bench.rx_reset(port, true);
    bench.run_core(40);
    bench.rx_reset(port, false);
    bench.run_core(1000);
    if (options.fault == "rx_own") bench.corrupt_port = int(port);
    bench.run_core(2000);
    bench.reg_write(TRACE_CMD, 2);
    stopped = wait_stopped(bench, 40000);
    stop = bench.reg_read(TRACE_STOP_ADDR);
    raw = check_raw(bench, port, 0, stop, bench.rx_count(port), true);
    expect(stopped && raw.wrong == 0 && raw.runs >= 1 && raw.runs <= 2 && raw.words == stop, "reset_rx_own",
           "line reset of the captured port, " + std::to_string(raw.runs) + " runs of exact words");

    // core reset in mid-capture, then a register access in the first cycle after it
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(3000);
    bench.acks_in_reset = 0;
    bench.core_reset(true);
    bench.run_core(30);
    bench.core_reset(false);
    uint32_t control = 0;
    bool served = bench.reg_access(false, TRACE_CTRL, 0, control);
    expect(served && bench.acks_in_reset == 0 && control == 0, "reset_core",
           "no acknowledge in reset, TRACE_CTRL read in the first cycle after it returns " + hex(control) + " after " +
               std::to_string(bench.reg_latency_) + " cycles");
    bench.reg_write(TRACE_CTRL, 1u | port << 4);
    bench.reg_write(TRACE_POST_COUNT, post);
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(3000);
    bench.reg_write(TRACE_CMD, 2);
    stopped = wait_stopped(bench, 40000);
    stop = bench.reg_read(TRACE_STOP_ADDR);
    raw = check_raw(bench, port, 0, stop, bench.rx_count(port), false);
    expect(stopped && raw.wrong == 0 && raw.runs == 1 && raw.words == stop, "reset_core",
           "capture after the core reset, " + std::to_string(raw.words) + " words exact");

    // SDRAM domain reset in mid-capture, then a trace read in the first cycle after it
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(3000);
    bench.acks_in_reset = 0;
    bench.model().set_refresh_proxy(false);
    bench.sdram_reset(true);
    bench.run_core(30);
    bench.sdram_reset(false);
    Bench::TraceRead first;
    bool answered = bench.trace_read(0, 16, first, 60000);
    bench.run_until([&] { return t.sdram_ready; }, 30000);
    bench.model().set_refresh_proxy(true);
    expect(answered && first.acked && first.busy && bench.acks_in_reset == 0, "reset_sdram",
           std::string("no acknowledge in reset, read in the first cycle after it answered ") +
               (first.busy ? "busy" : "with data") + " while the SDRAM is not ready");
    bench.reg_write(TRACE_CMD, 4);
    bench.run_core(2000);
    bench.reg_write(TRACE_CMD, 1);
    bench.run_core(3000);
    bench.reg_write(TRACE_CMD, 2);
    stopped = wait_stopped(bench, 40000);
    stop = bench.reg_read(TRACE_STOP_ADDR);
    raw = check_raw(bench, port, 0, stop, bench.rx_count(port), false);
    expect(stopped && raw.wrong == 0 && raw.runs == 1 && raw.words == stop, "reset_sdram",
           "capture after the SDRAM reset, " + std::to_string(raw.words) + " words exact");
}

// whole buffer and beyond, outside ci
void wrap(Bench& bench, unsigned port, const Options& options) {
    const uint32_t post = 1u << 20;
    bench.reg_write(TRACE_CTRL, 1u | port << 4);
    bench.reg_write(TRACE_POST_COUNT, post);
    bench.reg_write(TRACE_CMD, 1);
    uint64_t start_rx = bench.rx_count(port);
    bench.run_until([&] { return bench.rx_count(port) - start_rx > 2ull * BUFFER_WORDS + 200000; },
                    uint64_t(2) * BUFFER_WORDS);
    bench.reg_write(TRACE_CMD, 2);
    bool stopped = wait_stopped(bench, 4u << 20);
    uint32_t status = bench.reg_read(TRACE_STATUS), stop = bench.reg_read(TRACE_STOP_ADDR),
             trig = bench.reg_read(TRACE_TRIG_ADDR), written = bench.reg_read(TRACE_WRITTEN);
    expect(stopped && (status & STATUS_WRAPPED) && !(status & STATUS_OVERFLOW) &&
               (stop - trig) % BUFFER_WORDS >= post && (stop - trig) % BUFFER_WORDS <= post + 1,
           "raw_wrap", "status " + hex(status) + ", stop " + hex(stop) + ", trigger " + hex(trig) + ", written " +
                           std::to_string(written));
    if (options.fault == "wrap") {
        uint32_t index = model_index((stop + BUFFER_WORDS / 2) % BUFFER_WORDS);
        bench.model().poke(index, bench.model().peek(index) ^ 0x8000);
    }
    RawCheck raw = check_raw(bench, port, stop, BUFFER_WORDS, bench.rx_count(port), false);
    expect(raw.wrong == 0 && raw.runs == 1 && raw.words == BUFFER_WORDS, "raw_wrap",
           std::to_string(raw.words) + " words from the stop address round the buffer, exact");
}

void report_model(Bench& bench) {
    sdram::SdramModel& model = bench.model();
    model.finish();
    std::map<std::string, uint64_t> counts;
    for (const sdram::SdramError& e : model.errors()) counts[e.parameter]++;
    for (const auto& [parameter, count] : counts)
        for (const sdram::SdramError& e : model.errors())
            if (e.parameter == parameter) {
                fail(parameter, std::to_string(count) + " SDRAM violations, first at cycle " + std::to_string(e.cycle) +
                                    ": " + e.text);
                break;
            }
    const sdram::SdramStats& s = model.stats();
    expect(model.error_count() == 0, "model",
           std::to_string(s.cycles) + " SDRAM cycles, " + std::to_string(s.words_written) + " words written, " +
               std::to_string(s.words_read) + " read, " + std::to_string(s.refreshes) + " refreshes, worst interval " +
               std::to_string(s.worst_refresh_interval));
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--fpga") options.fpga_view = true;
        else if (arg == "--full") options.full = true;
        else if (arg.rfind("--fault=", 0) == 0) options.fault = arg.substr(8);
        else if (arg == "--kind2=frame") options.samples_per_frame = true;
        else if (arg == "--kind2=sample") options.samples_per_frame = false;
        else if (arg.rfind("--seed=", 0) == 0) options.seed = uint32_t(std::strtoul(arg.c_str() + 7, nullptr, 0));
    }
    Bench bench(argc, argv, options);
    bench.samples_per_frame = options.samples_per_frame;
    if (const char* burst = std::getenv("TRACE_BURST")) bench.burst_channels = uint32_t(std::strtoul(burst, nullptr, 0));
    power_up(bench);
    event_mode(bench);
    event_overload(bench);
    raw_mode(bench, 2);
    resets(bench, 1, options);
    if (options.full) wrap(bench, 3, options);
    report_model(bench);
    std::printf("%s trace_top: %d failures\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
