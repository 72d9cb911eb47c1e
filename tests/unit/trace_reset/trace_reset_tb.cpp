#include "Vtrace_reset_harness.h"
#include "sdram_model.h"
#include "verilated.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

constexpr unsigned TRACE_CTRL = 0x400;
constexpr unsigned TRACE_CMD = 0x404;
constexpr unsigned TRACE_STATUS = 0x410;
constexpr unsigned TRACE_STOP_ADDR = 0x414;
constexpr unsigned TRACE_TRIG_ADDR = 0x418;
constexpr unsigned TRACE_WRITTEN = 0x41C;
constexpr unsigned TRACE_POST_COUNT = 0x420;
constexpr unsigned TRACE_GAP_ADDR = 0x42C;

constexpr uint32_t STATUS_RUNNING = 1u << 0, STATUS_TRIGGERED = 1u << 1, STATUS_STOPPED = 1u << 2,
                   STATUS_WRAPPED = 1u << 3, STATUS_SDRAM_READY = 1u << 4, STATUS_OVERFLOW = 1u << 5,
                   STATUS_GAP = 1u << 7;

// time in femtoseconds, so that edges of the 10 ns and 20 ns clocks coincide exactly
using Time = int64_t;
constexpr Time NS = 1000000;
constexpr Time SDRAM_PERIOD = 10 * NS;
constexpr Time CORE_PERIOD = 20 * NS;
// core_clk runs slightly slow outside the aligned stretches, so its phase to
// sdram_clk drifts through the cycle every 435 core cycles
constexpr Time CORE_DRIFT_PERIOD = 20 * NS + 23000;
constexpr Time REQUEST_LENGTH = 128 * NS;

// words that a case may write, all preset to a marker first
constexpr uint32_t MARKED_WORDS = 8192;

int failures = 0;
std::map<std::string, int> failed_checks;
std::map<std::string, int> passed_checks;

void fail(const std::string& check, const std::string& detail) {
    failures++;
    if (failed_checks[check]++ < 8) std::printf("FAIL %s: %s\n", check.c_str(), detail.c_str());
}

void expect(bool condition, const std::string& check, const std::string& detail) {
    if (condition) passed_checks[check]++;
    else fail(check, detail);
}

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
    return text;
}

std::string ns(Time t) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f ns", double(t) / NS);
    return text;
}

uint32_t model_index(uint32_t address) {
    return sdram::word_index(address >> 9 & 3u, address >> 11 & 0x1FFFu, address & 0x1FFu);
}

uint16_t raw_value(unsigned port, uint64_t n) {
    uint64_t x = (n + 7) * 0x9E3779B97F4A7C15ull ^ (uint64_t(port) + 3) * 0xC2B2AE3D27D4EB4Full;
    x ^= x >> 31;
    x *= 0xBF58476D1CE4E5B9ull;
    x ^= x >> 29;
    return uint16_t(x);
}

uint32_t raw_word(unsigned port, uint64_t n) { return uint32_t(raw_value(port, n)) << 16 | raw_value(port, n + 1); }

uint32_t marker(unsigned case_number, uint32_t address) { return 0xA5000000u ^ case_number << 14 ^ address; }

struct Clock {
    Time period, next_rise, next_fall;
    bool running = true;
};

struct Snapshot {
    Time when;
    uint32_t status, stop, trig, written, gap;
};

struct Command {
    Time when;
    uint32_t addr, count;
    bool write;
};

struct Options {
    std::vector<Time> phases;
    unsigned repeats = 1;
    uint32_t seed = 1;
    std::string only;
};

class Bench {
public:
    explicit Bench(int argc, char** argv) {
        context_.reset(new VerilatedContext);
        context_->commandArgs(argc, argv);
        top_.reset(new Vtrace_reset_harness(context_.get()));
        sdram::SdramTiming timing = sdram::SdramTiming::at(10.0, 20e-6);
        timing.power_up = 20000;
        timing.init_refreshes = 8;
        model_.reset(new sdram::SdramModel(timing));
        model_->set_log(nullptr);

        sdram_ = {SDRAM_PERIOD, 1700 * 1000, 0};
        core_ = {CORE_DRIFT_PERIOD, 3100 * 1000, 0};
        const double offsets[4] = {20e-6, -20e-6, 7e-6, -11e-6};
        for (int p = 0; p < 4; p++) rx_[p] = {Time(10 * NS * (1 + offsets[p])), Time(900 + 1300 * p) * 1000, 0};
        for (Clock* c : all_clocks()) c->next_fall = c->next_rise + c->period / 2;

        Vtrace_reset_harness& t = *top_;
        t.por_n = 0;
        t.clock_present = 0xF;
        t.rx_raw = 0;
        for (unsigned p = 0; p < 4; p++) drive_rx(p);
        t.eval();
    }

    Vtrace_reset_harness& top() { return *top_; }
    sdram::SdramModel& model() { return *model_; }
    Time now() const { return now_; }
    Time next_sdram_edge() const { return sdram_.next_rise; }

    void at(Time when, std::function<void()> action) { actions_.emplace(when, std::move(action)); }

    void advance() {
        Time when = actions_.empty() ? INT64_MAX : actions_.begin()->first;
        for (Clock* c : all_clocks())
            if (c->running) when = std::min({when, c->next_rise, c->next_fall});
        Vtrace_reset_harness& t = *top_;

        // requests first, so a request at an edge is seen in the same evaluation
        while (!actions_.empty() && actions_.begin()->first == when) {
            auto action = actions_.begin()->second;
            actions_.erase(actions_.begin());
            action();
        }

        // the top level's output register takes the pins as they stand at the edge
        bool sdram_rise = sdram_.running && sdram_.next_rise == when;
        if (sdram_rise && sdram_edges_ > 0) {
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
        }

        bool core_rise = false, rx_rise[4] = {};
        bool dummy = false;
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
        if ((e = edge(sdram_, dummy))) t.sdram_clk = e > 0;
        for (int p = 0; p < 4; p++)
            if ((e = edge(rx_[p], rx_rise[p]))) t.rx_clk = (t.rx_clk & ~(1u << p)) | (e > 0 ? 1u << p : 0u);
        t.eval();
        now_ = when;

        watch_resets(sdram_rise);
        if (sdram_rise) after_sdram_edge();
        for (int p = 0; p < 4; p++)
            if (rx_rise[p]) after_rx_edge(p);
        if (core_rise) after_core_edge();
        t.eval();
    }

    void run_for(Time span) {
        Time end = now_ + span;
        while (now_ < end) advance();
    }
    void run_sdram(uint64_t cycles) {
        uint64_t end = sdram_edges_ + cycles;
        while (sdram_edges_ < end) advance();
    }
    bool run_until(const std::function<bool()>& done, Time limit) {
        Time end = now_ + limit;
        while (!done() && now_ < end) advance();
        return done();
    }

    // register access, with the poller stopped
    bool reg_access(bool write, unsigned address, uint32_t data, uint32_t& result) {
        stop_polling();
        bool ok = access(write, address, data, result);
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
    Snapshot snapshot() {
        stop_polling();
        Snapshot s{now_, 0, 0, 0, 0, 0};
        uint32_t* fields[5] = {&s.status, &s.stop, &s.trig, &s.written, &s.gap};
        for (int i = 0; i < 5; i++) access(false, POLL_ORDER[i], 0, *fields[i]);
        return s;
    }

    // the status read and the shadow reads that follow it, over and over
    // a short group reads TRACE_STATUS and TRACE_GAP_ADDR alone, so it
    // samples the status more often
    void start_polling(bool short_group = false) {
        poll_step_ = 0;
        poll_short_ = short_group;
        polling_ = true;
    }
    void stop_polling() {
        polling_ = false;
        run_until([&] { return !reg_pending_; }, 10000 * NS);
        poll_step_ = 0;
    }

    // clock loss of a line port as the clock monitor reports it
    void stop_rx_clock(unsigned port) { rx_[port].running = false; }
    void start_rx_clock(unsigned port) {
        Clock& c = rx_[port];
        bool high = top_->rx_clk >> port & 1u;
        if (high) {
            c.next_fall = now_ + c.period / 2;
            c.next_rise = c.next_fall + c.period / 2;
        } else {
            c.next_rise = now_ + c.period / 2;
            c.next_fall = c.next_rise + c.period / 2;
        }
        c.running = true;
    }

    // core_clk rises at the given offset after every sdram_clk edge from now on.
    // only a low phase is lengthened, so no core cycle gets shorter.
    void align_core(Time phase) {
        run_until([&] { return core_.next_rise < core_.next_fall; }, 100 * NS);
        Time reference = sdram_.next_rise;
        Time offset = ((core_.next_rise - reference - phase) % SDRAM_PERIOD + SDRAM_PERIOD) % SDRAM_PERIOD;
        Time target = offset == 0 ? core_.next_rise : core_.next_rise + SDRAM_PERIOD - offset;
        core_.next_rise = target;
        core_.next_fall = target + CORE_PERIOD / 2;
        core_.period = CORE_PERIOD;
    }
    void release_core() { core_.period = CORE_DRIFT_PERIOD; }

    // observations
    std::vector<Snapshot> snapshots;
    std::vector<Command> commands;      // write and read commands as the store issues them
    std::vector<Time> sdram_reset_edges; // times of sdram_rst_n changes at the unit, falls then rises
    std::vector<bool> sdram_reset_on_edge;
    std::vector<Time> sdram_edge_times;  // recent sdram_clk rising edges
    Time rx_reset_fall[4] = {}, rx_reset_rise[4] = {};
    Time ready_rise = 0;
    uint64_t sdram_edges_ = 0;
    uint64_t pops = 0;
    bool pop_now = false;
    Time last_pop = 0;

    // line cycles of each port: value n is taken at rx_time[p][n]
    std::vector<Time> rx_time[4];
    std::unordered_map<uint32_t, uint64_t> rx_word_at[4];

private:
    static constexpr unsigned POLL_ORDER[5] = {TRACE_STATUS, TRACE_STOP_ADDR, TRACE_TRIG_ADDR, TRACE_WRITTEN,
                                               TRACE_GAP_ADDR};

    std::vector<Clock*> all_clocks() { return {&core_, &sdram_, &rx_[0], &rx_[1], &rx_[2], &rx_[3]}; }

    bool access(bool write, unsigned address, uint32_t data, uint32_t& result) {
        Vtrace_reset_harness& t = *top_;
        reg_done_ = false;
        reg_pending_ = true;
        t.reg_valid = 1;
        t.reg_write = write;
        t.reg_addr = address;
        t.reg_wdata = data;
        t.eval();
        bool ok = run_until([&] { return reg_done_; }, 4000 * NS);
        if (!ok) {
            t.reg_valid = 0;
            reg_pending_ = false;
            fail("register", "no reg_ack within 4 us for " + hex(address));
        }
        result = reg_result_;
        return ok;
    }

    void drive_rx(unsigned p) {
        uint64_t n = rx_driven_[p]++;
        Vtrace_reset_harness& t = *top_;
        t.rx_raw = (t.rx_raw & ~(0xFFFFull << (16 * p))) | (uint64_t(raw_value(p, n)) << (16 * p));
    }

    void watch_resets(bool sdram_rise) {
        Vtrace_reset_harness& t = *top_;
        if (t.sdram_rst_n != sdram_rst_last_) {
            sdram_reset_edges.push_back(now_);
            sdram_reset_on_edge.push_back(sdram_rise);
            sdram_rst_last_ = t.sdram_rst_n;
        }
        for (unsigned p = 0; p < 4; p++) {
            bool level = t.rx_rst_n >> p & 1u;
            if (level != (rx_rst_last_ >> p & 1u)) {
                if (level) rx_reset_rise[p] = now_;
                else rx_reset_fall[p] = now_;
                rx_rst_last_ ^= 1u << p;
            }
        }
    }

    void after_sdram_edge() {
        Vtrace_reset_harness& t = *top_;
        sdram_edges_++;
        sdram_edge_times.push_back(now_);
        if (sdram_edge_times.size() > 64) sdram_edge_times.erase(sdram_edge_times.begin());
        if (t.cmd_valid && !cmd_valid_last_) commands.push_back({now_, t.cmd_addr, t.cmd_count, bool(t.cmd_write)});
        cmd_valid_last_ = t.cmd_valid;
        pop_now = t.wr_pop;
        if (t.wr_pop) {
            pops++;
            last_pop = now_;
        }
        if (t.sdram_ready && !ready_last_) ready_rise = now_;
        ready_last_ = t.sdram_ready;
    }

    void after_rx_edge(unsigned p) {
        uint64_t n = rx_time[p].size();
        rx_time[p].push_back(now_);
        if (n > 0) rx_word_at[p][raw_word(p, n - 1)] = n - 1;
        drive_rx(p);
    }

    void after_core_edge() {
        Vtrace_reset_harness& t = *top_;
        if (reg_pending_ && t.reg_ack) {
            reg_result_ = t.reg_rdata;
            reg_pending_ = false;
            reg_done_ = true;
            t.reg_valid = 0;
            if (poll_access_ && polling_) poll_result();
            poll_access_ = false;
        } else if (t.reg_ack) {
            fail("register", "reg_ack without a request");
        }
        // reads start on random cycles, so they sample the status at every
        // offset from a reset
        if (polling_ && !reg_pending_ && poll_random_() % 3 == 0) {
            reg_pending_ = true;
            poll_access_ = true;
            t.reg_valid = 1;
            t.reg_write = 0;
            if (poll_short_ && poll_step_ == 1) poll_step_ = 4;
            t.reg_addr = POLL_ORDER[poll_step_];
        }
    }

    void poll_result() {
        uint32_t* fields[5] = {&poll_.status, &poll_.stop, &poll_.trig, &poll_.written, &poll_.gap};
        if (poll_step_ == 0) poll_ = Snapshot{now_, 0, 0, 0, 0, 0};
        *fields[poll_step_] = reg_result_;
        if (++poll_step_ == 5) {
            snapshots.push_back(poll_);
            poll_step_ = 0;
        }
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtrace_reset_harness> top_;
    std::unique_ptr<sdram::SdramModel> model_;
    Clock core_, sdram_, rx_[4];
    std::multimap<Time, std::function<void()>> actions_;
    Time now_ = 0;
    uint64_t rx_driven_[4] = {};
    bool reg_pending_ = false, reg_done_ = false;
    uint32_t reg_result_ = 0;
    bool polling_ = false, poll_access_ = false, poll_short_ = false;
    std::minstd_rand poll_random_;
    unsigned poll_step_ = 0;
    Snapshot poll_{};
    bool cmd_valid_last_ = false, ready_last_ = false;
    bool sdram_rst_last_ = false;
    unsigned rx_rst_last_ = 0;
};

constexpr unsigned Bench::POLL_ORDER[5];

}  // namespace

namespace {

enum class Point { write, between, drain, idle };

const char* point_name(Point point) {
    switch (point) {
    case Point::write: return "write";
    case Point::between: return "between";
    case Point::drain: return "drain";
    default: return "idle";
    }
}

constexpr Time SDRAM_ORIGIN = 1700 * 1000;

Time first_edge_after(Time when) {
    return SDRAM_ORIGIN + ((when - SDRAM_ORIGIN) / SDRAM_PERIOD + 1) * SDRAM_PERIOD;
}

Time phase_of(Time when) { return ((when - SDRAM_ORIGIN) % SDRAM_PERIOD + SDRAM_PERIOD) % SDRAM_PERIOD; }

class Cases {
public:
    Cases(Bench& bench, const Options& options) : bench_(bench), options_(options), random_(options.seed) {}

    bool power_up() {
        Vtrace_reset_harness& t = bench_.top();
        bench_.run_for(100 * NS);
        t.por_n = 1;
        t.eval();
        bool ready = bench_.run_until([&] { return bool(t.sdram_ready); }, 250000 * NS);
        bench_.run_for(1000 * NS);
        uint32_t status = bench_.reg_read(TRACE_STATUS);
        expect(ready && (status & STATUS_SDRAM_READY), "power_up",
               "SDRAM ready after power-on, status " + hex(status));
        return ready;
    }

    void sdram_case(Point point, Time phase) {
        name_ = std::string("sdram ") + point_name(point) + " at " + ns(phase);
        unsigned port = start();
        bool trigger = random_() % 2;
        prepare(trigger);
        Snapshot before = bench_.snapshot();
        short_poll_ = false;
        bench_.start_polling();
        place(point, 40);

        Vtrace_reset_harness& t = bench_.top();
        size_t resets_before = bench_.sdram_reset_edges.size();
        Time request = bench_.next_sdram_edge() + phase;
        bench_.at(request, [&t] { t.sdram_reset_req = 1; });
        bench_.at(request + REQUEST_LENGTH, [&t] { t.sdram_reset_req = 0; });
        bool done = bench_.run_until(
            [&] { return bench_.sdram_reset_edges.size() >= resets_before + 2 && t.sdram_ready; }, 20000 * NS);
        bench_.run_for(2000 * NS);
        bench_.stop_polling();
        Snapshot after = bench_.snapshot();
        if (!done) {
            fail("reset_edge", name_ + ": the SDRAM domain reset did not assert and end");
            return;
        }
        Time fall = bench_.sdram_reset_edges[resets_before];
        Time rise = bench_.sdram_reset_edges[resets_before + 1];
        classify(fall, point);
        check_reset_edge(request, fall, rise);

        Time ready_after = bench_.ready_rise - rise;
        expect(ready_after > 0 && ready_after <= 61 * SDRAM_PERIOD, "sdram_restart",
               name_ + ": controller ready " + ns(ready_after) + " after the reset ends");
        worst_ready_ = std::max(worst_ready_, ready_after);

        check_kept_fields(before, after, true);
        check_reads(request, before, after);
        bool stopped = (after.status & (STATUS_RUNNING | STATUS_STOPPED)) == STATUS_STOPPED;
        bool later = false;
        for (const Command& c : bench_.commands)
            if (c.write && c.when > fall) later = true;
        expect(stopped && !later, "capture_ends",
               name_ + ": stopped after the reset, status " + hex(after.status) +
                   (later ? ", a write command followed it" : ""));
        check_stop(after, true);

        // words below the last command are the capture, the last 256 may be older
        uint32_t stop = after.stop;
        uint32_t exact = stop > 256 ? stop - 256 : 0;
        uint64_t first = 0;
        std::string why;
        bool ok = one_run(port, 0, exact, first, why);
        uint64_t n = first + 2 * uint64_t(exact);
        uint32_t older = 0;
        bool in_order = true;
        for (uint32_t a = exact; a < stop && ok; a++) {
            uint32_t word = peek(a);
            if (word == marker(case_number_, a)) {
                older++;
            } else if (exact == 0 && a == 0 && bench_.rx_word_at[port].count(word)) {
                n = bench_.rx_word_at[port][word];
            } else if (word != raw_word(port, n)) {
                ok = false;
                why = "word " + hex(a) + " = " + hex(word) + " is neither the capture nor older data";
            }
            if (older && word != marker(case_number_, a)) in_order = false;
            n += 2;
        }
        expect(ok, "capture_words", name_ + ": " + (ok ? "exact" : why));
        if (!in_order) cut_not_suffix_++;
        worst_older_ = std::max(worst_older_, older);
        check_unwritten(stop);
    }

    // a raw capture with a line reset of its port, then the stopped capture
    // under an SDRAM reset or a second line reset
    void rx_case(Point point, Time phase, bool clock_loss) {
        name_ = std::string("rx ") + (clock_loss ? "clock loss " : "reset ") + point_name(point) + " at " + ns(phase);
        unsigned port = start();
        prepare(random_() % 2);
        Snapshot before = bench_.snapshot();
        short_poll_ = true;
        bench_.start_polling(true);
        place(point, 5);

        Vtrace_reset_harness& t = bench_.top();
        Time fall_before = bench_.rx_reset_fall[port];
        bench_.align_core(phase);
        Time request = bench_.now() + 1 * NS;
        if (clock_loss) {
            bench_.at(request, [&, port] {
                bench_.stop_rx_clock(port);
                t.clock_present &= ~(1u << port);
            });
            bench_.at(request + 2000 * NS, [&, port] {
                bench_.start_rx_clock(port);
                t.clock_present |= 1u << port;
            });
        } else {
            bench_.at(request, [&t, port] { t.rx_reset_req |= 1u << port; });
            bench_.at(request + REQUEST_LENGTH, [&t, port] { t.rx_reset_req &= ~(1u << port); });
        }
        bool ended = bench_.run_until(
            [&] {
                return bench_.rx_reset_fall[port] > fall_before && bench_.rx_reset_rise[port] > bench_.rx_reset_fall[port];
            },
            10000 * NS);
        if (!ended) {
            fail("setup", name_ + ": the line-receive reset did not assert and end");
            return;
        }
        bench_.release_core();
        Time fall = bench_.rx_reset_fall[port];
        Time rise = bench_.rx_reset_rise[port];
        expect(phase_of(fall) == phase, "setup",
               name_ + ": line reset reached the unit " + ns(phase_of(fall)) + " after an sdram_clk edge");
        classify(fall, point);

        if (point != Point::drain) {
            bench_.run_sdram(300 + random_() % 500);
            bench_.stop_polling();
            stop_written_ = bench_.now();
            bench_.reg_write(TRACE_CMD, 4);
            bench_.start_polling(true);
        }
        bool stopped = bench_.run_until([&] { return stopped_seen(); }, 20000 * NS);
        bench_.run_for(500 * NS);
        bench_.stop_polling();
        std::vector<Snapshot> polled = bench_.snapshots;
        Snapshot after = bench_.snapshot();
        polled.push_back(after);
        if (!stopped) fail("setup", name_ + ": capture did not stop");

        expect(after.status & STATUS_GAP, "gap_flag", name_ + ": TRACE_STATUS " + hex(after.status));
        bool gap_read = true;
        for (const Snapshot& s : polled)
            if (gap_read && (s.status & STATUS_GAP) && s.gap != after.gap) {
                fail("gap_snapshot", name_ + ": status " + hex(s.status) + " read with TRACE_GAP_ADDR " + hex(s.gap) +
                                         ", the gap is at " + hex(after.gap));
                gap_read = false;
            }
        if (gap_read) passed_checks["gap_snapshot"]++;
        uint32_t status_kept = STATUS_TRIGGERED | 0xF00;
        expect((after.status & status_kept) == (before.status & status_kept) &&
                   (!(before.status & STATUS_TRIGGERED) || after.trig == before.trig),
               "record_kept", name_ + ": trigger " + hex(before.status) + " " + hex(before.trig) + " then " +
                                  hex(after.status) + " " + hex(after.trig));
        check_stop(after, false);

        // one run from word 0 up to the gap, zeros for the emptied commands, then
        // the data after the reset
        uint32_t stop = after.stop, gap = after.gap;
        uint64_t first = 0;
        std::string why;
        bool ok = gap <= stop && one_run(port, 0, gap, first, why);
        expect(ok, "gap_before", name_ + ": " + (ok ? "exact" : gap > stop ? "gap above stop" : why));
        uint32_t resume = gap;
        while (ok && resume < stop && peek(resume) == 0) resume++;
        uint32_t emptied = gap, late = gap;
        for (const Command& c : bench_.commands) {
            if (!c.write) continue;
            if (c.when <= fall) emptied = std::max(emptied, c.addr + c.count);
            if (c.when <= fall + 8 * SDRAM_PERIOD) late = std::max(late, c.addr + c.count);
        }
        if (ok) {
            expect(resume >= emptied, "resume_address",
                   name_ + ": data after the reset from " + hex(resume) + ", emptied command ends at " + hex(emptied));
            expect(resume <= late, "gap_fill",
                   name_ + ": zeros from " + hex(gap) + " to " + hex(resume) + ", commands end at " + hex(late));
            uint64_t resumed = 0;
            if (resume < stop) {
                bool run = one_run(port, resume, stop, resumed, why);
                Time taken = resumed < bench_.rx_time[port].size() ? bench_.rx_time[port][resumed] : 0;
                uint64_t release = 0;
                while (release < bench_.rx_time[port].size() && bench_.rx_time[port][release] <= rise) release++;
                bool after_reset = taken > rise;
                expect(run && after_reset, "resume_data",
                       name_ + ": " + (run ? "line cycle " + std::to_string(resumed) + " taken " + ns(taken - rise) +
                                                 " after the reset ended"
                                           : why));
                if (run && after_reset) worst_resume_ = std::max(worst_resume_, resumed - release);
            }
        }
        check_unwritten(stop);

        // the stopped capture under a second reset keeps its record and words
        std::vector<uint32_t> words;
        for (uint32_t a = 0; a < stop + 512 && a < MARKED_WORDS; a++) words.push_back(peek(a));
        Snapshot kept = bench_.snapshot();
        Time idle_phase = (phase + 5 * NS) % SDRAM_PERIOD;
        bench_.snapshots.clear();
        bench_.start_polling();
        bench_.run_sdram(random_() % 40);
        if (clock_loss || point == Point::drain) {
            name_ = "sdram idle at " + ns(idle_phase);
            size_t resets_before = bench_.sdram_reset_edges.size();
            Time request = bench_.next_sdram_edge() + idle_phase;
            bench_.at(request, [&t] { t.sdram_reset_req = 1; });
            bench_.at(request + REQUEST_LENGTH, [&t] { t.sdram_reset_req = 0; });
            bench_.run_until([&] { return bench_.sdram_reset_edges.size() >= resets_before + 2 && t.sdram_ready; },
                             20000 * NS);
            if (bench_.sdram_reset_edges.size() >= resets_before + 2)
                check_reset_edge(request, bench_.sdram_reset_edges[resets_before],
                                 bench_.sdram_reset_edges[resets_before + 1]);
            else
                fail("reset_edge", name_ + ": the SDRAM domain reset did not assert and end");
            points_["sdram idle"]++;
        } else {
            name_ = "rx idle at " + ns(phase);
            bench_.at(bench_.now() + 1 * NS, [&t, port] { t.rx_reset_req |= 1u << port; });
            bench_.at(bench_.now() + 1 * NS + REQUEST_LENGTH, [&t, port] { t.rx_reset_req &= ~(1u << port); });
            bench_.run_for(1000 * NS);
            points_["rx idle"]++;
        }
        bench_.run_for(2000 * NS);
        bench_.stop_polling();
        Snapshot again = bench_.snapshot();
        bool same = again.status == kept.status && again.stop == kept.stop && again.trig == kept.trig &&
                    again.written == kept.written && again.gap == kept.gap;
        idle_reads_ += bench_.snapshots.size();
        for (const Snapshot& s : bench_.snapshots)
            same = same && cleared(s) || same && (s.status & ~STATUS_SDRAM_READY) == (kept.status & ~STATUS_SDRAM_READY) &&
                   s.stop == kept.stop && s.trig == kept.trig && s.written == kept.written && s.gap == kept.gap;
        expect(same, "record_kept",
               name_ + ": stopped capture " + describe(kept) + " reads " + describe(again) + " after the reset");
        bool unchanged = true;
        for (uint32_t a = 0; a < words.size(); a++) unchanged = unchanged && peek(a) == words[a];
        expect(unchanged, "capture_words", name_ + ": stopped capture changed by the reset");
    }

    void report() {
        for (const auto& [point, count] : points_) std::printf("cases %s: %d\n", point.c_str(), count);
        std::printf("SDRAM reset: controller ready at most %s after the reset ended\n", ns(worst_ready_).c_str());
        std::printf("SDRAM reset: at most %u older words below TRACE_STOP_ADDR, %u captures with older words "
                    "between written ones\n",
                    worst_older_, cut_not_suffix_);
        std::printf("SDRAM reset: %u status reads in the reset or before ready read zero in every field, %u read the record\n",
                    zero_reads_, other_reads_);
        std::printf("SDRAM reset: %u stop addresses count a command that never reached the controller\n",
                    commands_unseen_);
        std::printf("stopped captures: %zu status reads under a reset\n", idle_reads_);
        std::printf("line reset: data resumed at most %llu line cycles after the first cycle after the reset\n",
                    (unsigned long long)worst_resume_);
    }

private:
    uint32_t peek(uint32_t address) { return bench_.model().peek(model_index(address)); }

    std::string describe(const Snapshot& s) {
        return "status " + hex(s.status) + " stop " + hex(s.stop) + " trigger " + hex(s.trig) + " written " +
               hex(s.written) + " gap " + hex(s.gap);
    }

    // a read before the controller is ready again that returns zero in every
    // field, counted but not judged
    bool cleared(const Snapshot& s) {
        if (s.when >= bench_.ready_rise || s.status != 0 || s.stop != 0 || s.trig != 0 || s.written != 0 || s.gap != 0) {
            other_reads_ += s.when < bench_.ready_rise;
            return false;
        }
        zero_reads_++;
        return true;
    }

    bool stopped_seen() {
        for (const Snapshot& s : bench_.snapshots)
            if (s.when > stop_written_ && (s.status & (STATUS_RUNNING | STATUS_STOPPED)) == STATUS_STOPPED)
                return true;
        return false;
    }

    unsigned start() {
        case_number_++;
        unsigned port = case_number_ % 4;
        bench_.stop_polling();
        bool idle = bench_.run_until([&] { return !(bench_.reg_read(TRACE_STATUS) & STATUS_RUNNING); }, 20000 * NS);
        if (!idle) fail("setup", name_ + ": the previous capture did not stop");
        for (uint32_t a = 0; a < MARKED_WORDS; a++) bench_.model().poke(model_index(a), marker(case_number_, a));
        bench_.reg_write(TRACE_CTRL, 1u | port << 4);
        bench_.reg_write(TRACE_POST_COUNT, 1u << 22);
        bench_.commands.clear();
        bench_.snapshots.clear();
        bench_.reg_write(TRACE_CMD, 1);
        bool running = bench_.run_until([&] { return bench_.reg_read(TRACE_STATUS) & STATUS_RUNNING; }, 20000 * NS);
        if (!running) fail("setup", name_ + ": capture did not start");
        stop_written_ = INT64_MAX;
        return port;
    }

    void prepare(bool trigger) {
        bench_.run_sdram(500 + random_() % 500);
        if (trigger) {
            bench_.reg_write(TRACE_CMD, 2);
            bool seen = bench_.run_until([&] { return bench_.reg_read(TRACE_STATUS) & STATUS_TRIGGERED; }, 5000 * NS);
            if (!seen) fail("setup", name_ + ": trigger not taken");
        }
        size_t wanted = 2 + random_() % 3;
        bench_.run_until(
            [&] {
                size_t writes = 0;
                for (const Command& c : bench_.commands) writes += c.write;
                return writes >= wanted;
            },
            40000 * NS);
        bench_.run_sdram(random_() % 64);
    }

    // reach the point of the capture at which the reset is to come
    void place(Point point, unsigned drain_cycles) {
        switch (point) {
        case Point::write:
            bench_.run_until([&] { return bench_.pop_now; }, 20000 * NS);
            bench_.run_sdram(random_() % 200);
            bench_.run_until([&] { return bench_.pop_now; }, 20000 * NS);
            break;
        case Point::between:
            bench_.run_until([&] { return bench_.pop_now; }, 20000 * NS);
            bench_.run_until([&] { return !bench_.pop_now; }, 20000 * NS);
            bench_.run_sdram(2 + random_() % 150);
            break;
        case Point::drain:
            bench_.stop_polling();
            stop_written_ = bench_.now();
            bench_.reg_write(TRACE_CMD, 4);
            bench_.start_polling(short_poll_);
            bench_.run_sdram(random_() % (drain_cycles + 1));
            break;
        default:
            break;
        }
    }

    void classify(Time fall, Point point) {
        bool popping = bench_.last_pop >= fall - SDRAM_PERIOD;
        std::string kind = name_.substr(0, name_.find(" at "));
        if (point != Point::drain) kind += popping ? " (words moving)" : " (no words moving)";
        points_[kind]++;
    }

    void check_reset_edge(Time request, Time fall, Time rise) {
        // a request that changes exactly at an edge may count that edge or not
        Time want_fall = first_edge_after(request) + SDRAM_PERIOD;
        Time want_rise = first_edge_after(request + REQUEST_LENGTH) + 3 * SDRAM_PERIOD;
        bool fall_ok = fall == want_fall || phase_of(request) == 0 && fall == want_fall - SDRAM_PERIOD;
        bool rise_ok = rise == want_rise || phase_of(request + REQUEST_LENGTH) == 0 && rise == want_rise - SDRAM_PERIOD;
        expect(fall_ok && rise_ok, "reset_edge",
               name_ + ": SDRAM request at " + ns(phase_of(request)) + " after an edge, the domain reset asserts " +
                   ns(fall - want_fall) + " and ends " + ns(rise - want_rise) +
                   " from the second and fourth sdram_clk edges");
    }

    // fields that an SDRAM reset keeps
    void check_kept_fields(const Snapshot& before, const Snapshot& after, bool running_before) {
        uint32_t kept = STATUS_TRIGGERED | STATUS_WRAPPED | STATUS_OVERFLOW | STATUS_GAP | 0xF00;
        bool same = (after.status & kept) == (before.status & kept) &&
                    (!(before.status & STATUS_TRIGGERED) || after.trig == before.trig) &&
                    (!(before.status & STATUS_GAP) || after.gap == before.gap) &&
                    (after.status & STATUS_SDRAM_READY) && (!running_before || after.stop >= before.stop);
        expect(same, "record_kept", name_ + ": before " + describe(before) + ", after " + describe(after));
    }

    // every status read from the request on shows the kept record
    void check_reads(Time request, const Snapshot& before, const Snapshot& after) {
        uint32_t kept = STATUS_TRIGGERED | STATUS_WRAPPED | STATUS_OVERFLOW | STATUS_GAP | 0xF00;
        uint32_t last_stop = before.stop;
        for (const Snapshot& s : bench_.snapshots) {
            if (s.when < request) continue;
            if (cleared(s)) continue;
            bool good = (s.status & kept) == (before.status & kept) && s.written == s.stop &&
                        s.stop >= last_stop && s.stop <= after.stop &&
                        (!(before.status & STATUS_TRIGGERED) || s.trig == before.trig) &&
                        (!(before.status & STATUS_GAP) || s.gap == before.gap);
            if (!good) {
                fail("record_reads", name_ + ": read " + ns(s.when - request) + " after the request: " + describe(s) +
                                         ", before " + describe(before) + ", after " + describe(after));
                return;
            }
            last_stop = s.stop;
        }
        passed_checks["record_reads"]++;
    }

    // the stop address is one past the last word commanded. An SDRAM reset
    // can take a command that the store has counted before the controller
    // sees it, and its words then hold older data.
    void check_stop(const Snapshot& after, bool sdram_reset) {
        uint32_t end = 0;
        for (const Command& c : bench_.commands)
            if (c.write) end = c.addr + c.count;
        bool cut = sdram_reset && after.stop > end && after.stop - end <= 256;
        if (cut) commands_unseen_++;
        expect((after.stop == end || cut) && after.written == after.stop && !(after.status & STATUS_WRAPPED),
               "stop_address", name_ + ": " + describe(after) + ", last write command ends at " + hex(end));
        if (after.stop + 512 > MARKED_WORDS) fail("setup", name_ + ": capture longer than the marked words");
    }

    // no word at or above the stop address is written
    void check_unwritten(uint32_t stop) {
        uint32_t first_bad = UINT32_MAX;
        for (uint32_t a = stop; a < MARKED_WORDS && first_bad == UINT32_MAX; a++)
            if (peek(a) != marker(case_number_, a)) first_bad = a;
        expect(first_bad == UINT32_MAX, "no_write_beyond",
               name_ + ": word " + hex(first_bad) + " above TRACE_STOP_ADDR " + hex(stop) + " was written");
    }

    // words [from, to) are consecutive line cycles of the port
    bool one_run(unsigned port, uint32_t from, uint32_t to, uint64_t& first, std::string& why) {
        if (from >= to) return true;
        uint32_t word = peek(from);
        auto found = bench_.rx_word_at[port].find(word);
        if (found == bench_.rx_word_at[port].end()) {
            why = "word " + hex(from) + " = " + hex(word) + " is no pair of line cycles of port " + std::to_string(port);
            return false;
        }
        first = found->second;
        for (uint32_t a = from; a < to; a++) {
            uint32_t want = raw_word(port, first + 2 * uint64_t(a - from));
            if (peek(a) != want) {
                why = "word " + hex(a) + " = " + hex(peek(a)) + ", the run from " + hex(from) + " gives " + hex(want);
                return false;
            }
        }
        return true;
    }

    Bench& bench_;
    Options options_;
    std::mt19937 random_;
    unsigned case_number_ = 0;
    std::string name_;
    Time stop_written_ = INT64_MAX;
    bool short_poll_ = false;
    std::map<std::string, int> points_;
    Time worst_ready_ = 0;
    uint32_t worst_older_ = 0, cut_not_suffix_ = 0;
    uint64_t worst_resume_ = 0;
    unsigned zero_reads_ = 0, other_reads_ = 0, commands_unseen_ = 0;
    size_t idle_reads_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    Options options;
    double step_ns = 1.0;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("--step=", 0) == 0) step_ns = std::atof(arg.c_str() + 7);
        else if (arg.rfind("--repeats=", 0) == 0) options.repeats = unsigned(std::atoi(arg.c_str() + 10));
        else if (arg.rfind("--seed=", 0) == 0) options.seed = uint32_t(std::atoi(arg.c_str() + 7));
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            std::printf("FAIL trace_reset: unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    Time step = Time(step_ns * NS + 0.5);
    if (step <= 0 || step > SDRAM_PERIOD) {
        std::printf("FAIL trace_reset: step must be above 0 and at most 10 ns\n");
        return 2;
    }
    for (Time phase = 0; phase < SDRAM_PERIOD; phase += step) options.phases.push_back(phase);

    Bench bench(argc, argv);
    Cases cases(bench, options);
    if (cases.power_up()) {
        for (unsigned r = 0; r < options.repeats; r++)
            for (size_t i = 0; i < options.phases.size(); i++) {
                Time phase = options.phases[i];
                cases.sdram_case(Point::write, phase);
                cases.sdram_case(Point::between, phase);
                cases.sdram_case(Point::drain, phase);
                cases.rx_case(Point::write, phase, (i + r) % 2);
                cases.rx_case(Point::between, phase, (i + r + 1) % 2);
                cases.rx_case(Point::drain, phase, (i + r) % 2);
            }
    }
    bench.model().finish();
    for (const auto& e : bench.model().errors())
        fail("model", std::string(e.parameter) + " at cycle " + std::to_string(e.cycle) + ": " + e.text);

    cases.report();
    for (const auto& [check, count] : passed_checks)
        std::printf("PASS %s: %d cases%s\n", check.c_str(), count,
                    failed_checks.count(check) ? (", " + std::to_string(failed_checks[check]) + " failed").c_str() : "");
    if (failures) {
        std::printf("FAIL trace_reset: %d failures in %zu checks\n", failures, failed_checks.size());
        return 1;
    }
    std::printf("PASS trace_reset: %zu phases from 0 in steps of %.3f ns\n", options.phases.size(), step_ns);
    return 0;
}
