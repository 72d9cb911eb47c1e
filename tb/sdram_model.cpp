#include "sdram_model.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace sdram {

// figures of "IS42S32160F / IS45S32160F 16M x 32 512Mb synchronous DRAM"
// (ISSI), grade -7, section "AC electrical characteristics". tRFC is the
// REF to REF period, which that table gives as tRC, and tMRD is 14 ns but
// never less than two cycles. Section "Initialization" asks for 100 us of
// NOP with CKE and DQM high, then PRECHARGE ALL, two AUTO REFRESH and LOAD
// MODE REGISTER, and allows the mode register ahead of the refreshes.
// Refresh is 8192 commands in 64 ms (section "Features").
SdramTiming SdramTiming::at(double period_ns, double tolerance) {
    double fast = period_ns * (1.0 - tolerance), slow = period_ns * (1.0 + tolerance);
    auto cycles = [fast](double ns) { return int(std::ceil(ns / fast - 1e-9)); };
    SdramTiming t{};
    t.rcd = cycles(20.0);
    t.rp = cycles(20.0);
    t.ras_min = cycles(42.0);
    t.ras_max = int64_t(100000.0 / slow);
    t.rc = cycles(63.0);
    t.rrd = cycles(14.0);
    t.dpl = cycles(14.0);
    t.mrd = std::max(2, cycles(14.0));
    t.rfc = cycles(63.0);
    t.power_up = int64_t(std::ceil(100000.0 / fast));
    t.init_refreshes = 2;
    t.refresh_window = int64_t(64.0e6 / slow);
    t.refresh_rows = ROWS;
    t.refresh_slack = 8;

    // tCK is 7 ns at CL 3 and 10 ns at CL 2
    t.min_cas_latency = fast >= 10.0 - 1e-9 ? 2 : 3;
    return t;
}

SdramModel::SdramModel(const SdramTiming& timing)
    : timing_(timing), data_(new uint32_t[WORDS]), mask_(new uint8_t[WORDS]()) {
    refresh_times_.assign(size_t(timing_.refresh_rows), 0);
}

SdramModel::~SdramModel() = default;

void SdramModel::error(const char* parameter, const std::string& text) {
    error_count_++;
    if (errors_.size() < 64) errors_.push_back({cycle_, parameter, text});
    if (log_ && error_count_ <= 64)
        std::fprintf(log_, "sdram error at cycle %llu: %s: %s\n",
                     static_cast<unsigned long long>(cycle_), parameter, text.c_str());
}

uint32_t SdramModel::noise() {
    noise_ ^= noise_ << 13;
    noise_ ^= noise_ >> 17;
    noise_ ^= noise_ << 5;
    return noise_;
}

bool SdramModel::written(uint32_t index) const { return index < WORDS && mask_[index] == 0xF; }

uint32_t SdramModel::peek(uint32_t index) const { return index < WORDS ? data_[index] : 0; }

void SdramModel::poke(uint32_t index, uint32_t value) {
    if (index >= WORDS) return;
    if (mask_[index] != 0xF) distinct_words_++;
    mask_[index] = 0xF;
    data_[index] = value;
}

uint64_t SdramModel::words_ever_written() const { return distinct_words_; }

unsigned SdramModel::column(const Burst& burst, int beat) const {
    if (burst.length >= COLUMNS) return (burst.start + unsigned(beat)) % COLUMNS;
    unsigned span = unsigned(burst.length);
    unsigned base = burst.start & ~(span - 1);
    unsigned offset = interleaved_ ? ((burst.start ^ unsigned(beat)) & (span - 1))
                                   : ((burst.start + unsigned(beat)) & (span - 1));
    return base | offset;
}

uint32_t SdramModel::clock(const SdramPins& core) {
    cycle_++;

    // bus in the cycle that has just ended, taken by the input register
    bool core_drives = pins_.dq_oe;
    if (core_drives && drive_now_)
        error("contention", "DQ driven by the controller while the SDRAM drives read data");
    else if (core_drives && drive_before_)
        error("turnaround", "DQ driven by the controller in the cycle after SDRAM read data (tHZ)");
    uint32_t bus = noise();
    for (int b = 0; b < 4; b++) {
        uint32_t lane = 0xFFu << (8 * b);
        if (core_drives && (drive_now_ >> b & 1)) continue;
        if (core_drives) bus = (bus & ~lane) | (pins_.dq_out & lane);
        else if (drive_now_ >> b & 1) bus = (bus & ~lane) | (drive_data_ & lane);
    }

    edge(pins_);

    pins_ = staged_;
    staged_ = core;
    stats_.cycles = cycle_;
    return bus;
}

void SdramModel::edge(const SdramPins& pins) {
    // auto precharge that falls due at this edge
    for (unsigned b = 0; b < BANKS; b++) {
        Bank& bank = banks_[b];
        if (bank.auto_precharge && cycle_ >= bank.auto_precharge_at) {
            bank.auto_precharge = false;
            bank.active = false;
            bank.ever_precharged = true;
            bank.precharged = bank.auto_precharge_at;
        }
    }

    // power-up wait counts from the last rise of CKE
    bool clock_enabled = cke_previous_;
    if (init_state_ == Init::wait_cke) {
        if (pins.cke) {
            init_state_ = Init::power_up;
            cke_high_at_ = cycle_;
        }
    } else if (init_state_ == Init::power_up && !pins.cke) {
        init_state_ = Init::wait_cke;
    } else if (!pins.cke && cke_previous_ && (write_.running || !reads_.empty())) {
        error("CKE", "CKE low during a burst, clock suspend is not modeled");
    }

    // the edge that ends power-down takes no command
    if (clock_enabled && !pins.cke) clock_enabled = false;
    if (!cke_previous_ && pins.cke && init_state_ != Init::power_up && !pins.cs_n &&
        !(pins.ras_n && pins.cas_n && pins.we_n))
        error("CKE", "command with the power-down exit");
    if (init_state_ == Init::power_up && pins.dqm != 0xF && !dqm_low_reported_ &&
        cycle_ - cke_high_at_ < uint64_t(timing_.power_up)) {
        error("init", "DQM not held high during the power-up wait");
        dqm_low_reported_ = true;
    }

    if (clock_enabled) {
        command(pins);
        write_beat(pins);
    }
    cke_previous_ = pins.cke;

    check_banks();
    check_refresh();
    read_drive();
    dqm_previous_ = pins.dqm;
}

bool SdramModel::banks_idle(const char* what) {
    bool idle = true;
    for (unsigned b = 0; b < BANKS; b++) {
        const Bank& bank = banks_[b];
        if (bank.active) {
            error("state", std::string(what) + " with bank " + std::to_string(b) + " active");
            idle = false;
        } else if (bank.ever_precharged && cycle_ < bank.precharged + uint64_t(timing_.rp)) {
            error("tRP", std::string(what) + " " + std::to_string(cycle_ - bank.precharged) +
                             " cycles after the precharge of bank " + std::to_string(b));
            idle = false;
        }
    }
    if (write_.running) {
        error("state", std::string(what) + " during a write burst");
        idle = false;
    }
    return idle;
}

void SdramModel::precharge(unsigned b) {
    Bank& bank = banks_[b];
    if (!bank.active) {
        // the precharge of initialization still needs tRP before AUTO REFRESH
        if (init_state_ != Init::done) {
            bank.ever_precharged = true;
            bank.precharged = cycle_;
        }
        return;
    }
    if (bank.auto_precharge) {
        error("state", "PRECHARGE of bank " + std::to_string(b) + " during its auto precharge");
        return;
    }
    uint64_t open = cycle_ - bank.activated;
    if (open < uint64_t(timing_.ras_min))
        error("tRAS", "bank " + std::to_string(b) + " precharged " + std::to_string(open) +
                          " cycles after ACTIVE, minimum " + std::to_string(timing_.ras_min));
    if (bank.wrote && cycle_ < bank.last_write_data + uint64_t(timing_.dpl))
        error("tDPL", "bank " + std::to_string(b) + " precharged " +
                          std::to_string(cycle_ - bank.last_write_data) +
                          " cycles after the last write data, minimum " + std::to_string(timing_.dpl));
    bank.active = false;
    bank.ever_precharged = true;
    bank.precharged = cycle_;
}

void SdramModel::terminate_reads(unsigned bank, bool all_banks, uint64_t last_cycle) {
    for (ReadBurst& read : reads_)
        if (all_banks || read.burst.bank == bank) read.last = std::min(read.last, last_cycle);
}

void SdramModel::command(const SdramPins& pins) {
    if (pins.cs_n) return;
    unsigned code = (pins.ras_n ? 4u : 0u) | (pins.cas_n ? 2u : 0u) | (pins.we_n ? 1u : 0u);
    if (code == 7) return;

    static const char* const names[8] = {"LOAD MODE REGISTER", "AUTO REFRESH", "PRECHARGE", "ACTIVE",
                                         "WRITE", "READ", "BURST TERMINATE", "NOP"};
    const char* name = names[code];
    unsigned b = pins.ba & 3u;
    Bank& bank = banks_[b];
    uint64_t cl_cycles = uint64_t(cas_latency_);

    // nothing but NOP during the power-up wait, then PRECHARGE ALL first
    if (init_state_ == Init::power_up) {
        if (cycle_ - cke_high_at_ < uint64_t(timing_.power_up)) {
            error("init", std::string(name) + " after " + std::to_string(cycle_ - cke_high_at_) +
                              " cycles of the power-up wait, minimum " + std::to_string(timing_.power_up));
            return;
        }
        init_state_ = Init::need_precharge;
    }
    if (init_state_ == Init::need_precharge && !(code == 2 && (pins.a >> 10 & 1))) {
        error("init", std::string(name) + " before the first PRECHARGE ALL");
        return;
    }

    if (cycle_ < busy_until_) {
        error(busy_reason_, std::string(name) + " " + std::to_string(busy_until_ - cycle_) +
                                " cycles early");
        return;
    }

    switch (code) {
    case 3: {  // ACTIVE
        stats_.activates++;
        if (init_state_ != Init::done) {
            error("init", "ACTIVE before initialization has ended");
            return;
        }
        if (bank.active) {
            error("state", "ACTIVE to bank " + std::to_string(b) + ", which is active");
            return;
        }
        if (bank.ever_precharged && cycle_ < bank.precharged + uint64_t(timing_.rp))
            error("tRP", "ACTIVE to bank " + std::to_string(b) + " " +
                             std::to_string(cycle_ - bank.precharged) + " cycles after its precharge");
        if (bank.ever_activated && cycle_ < bank.activated + uint64_t(timing_.rc))
            error("tRC", "ACTIVE to bank " + std::to_string(b) + " " +
                             std::to_string(cycle_ - bank.activated) + " cycles after the previous one");
        if (any_activate_ && cycle_ < last_activate_ + uint64_t(timing_.rrd))
            error("tRRD", "ACTIVE " + std::to_string(cycle_ - last_activate_) +
                              " cycles after an ACTIVE to another bank");
        bank.active = true;
        bank.row = pins.a & 0x1FFFu;
        bank.activated = cycle_;
        bank.ever_activated = true;
        bank.ras_max_reported = false;
        bank.wrote = false;
        last_activate_ = cycle_;
        any_activate_ = true;
        return;
    }

    case 4:    // WRITE
    case 5: {  // READ
        bool write = code == 4;
        (write ? stats_.writes : stats_.reads)++;
        if (init_state_ != Init::done) {
            error("init", std::string(name) + " before initialization has ended");
            return;
        }
        if (!bank.active || bank.auto_precharge) {
            error("state", std::string(name) + " to bank " + std::to_string(b) + ", which is not active");
            return;
        }
        if (cycle_ < bank.activated + uint64_t(timing_.rcd))
            error("tRCD", std::string(name) + " to bank " + std::to_string(b) + " " +
                              std::to_string(cycle_ - bank.activated) + " cycles after ACTIVE, minimum " +
                              std::to_string(timing_.rcd));
        if (cycle_ <= auto_precharge_burst_end_)
            error("state", std::string(name) + " interrupts a burst with auto precharge");

        // a new column command ends the running bursts
        write_.running = false;
        terminate_reads(0, true, write ? cycle_ - 2 : cycle_ + cl_cycles - 2);

        Burst burst;
        burst.running = true;
        burst.bank = b;
        burst.row = bank.row;
        burst.start = pins.a & 0x1FFu;
        burst.length = (write && single_write_) ? 1 : burst_length_;
        burst.edge = cycle_;
        burst.auto_precharge = (pins.a >> 10 & 1) != 0;
        if (burst.auto_precharge && burst.length >= COLUMNS) {
            error("state", std::string(name) + " with auto precharge in full-page mode");
            burst.auto_precharge = false;
        }
        if (burst.auto_precharge) {
            auto_precharge_burst_end_ = cycle_ + uint64_t(burst.length) - 1;
            bank.auto_precharge = true;
            uint64_t start = write ? cycle_ + uint64_t(burst.length) - 1 + uint64_t(timing_.dpl)
                                   : cycle_ + uint64_t(burst.length);
            bank.auto_precharge_at = std::max(start, bank.activated + uint64_t(timing_.ras_min));
        }
        if (write) {
            write_ = burst;
        } else {
            ReadBurst read;
            read.burst = burst;
            read.first = cycle_ + cl_cycles - 1;
            read.last = burst.length >= COLUMNS ? UINT64_MAX : read.first + uint64_t(burst.length) - 1;
            reads_.push_back(read);
        }
        return;
    }

    case 2: {  // PRECHARGE
        bool all = (pins.a >> 10 & 1) != 0;
        (all ? stats_.precharge_all : stats_.precharges)++;
        if (all && init_state_ == Init::need_precharge) init_state_ = Init::sequence;
        if (write_.running && (all || write_.bank == b)) write_.running = false;
        terminate_reads(b, all, cycle_ + cl_cycles - 2);
        if (all)
            for (unsigned i = 0; i < BANKS; i++) precharge(i);
        else
            precharge(b);
        return;
    }

    case 1: {  // AUTO REFRESH
        if (!pins.cke) {
            error("CKE", "SELF REFRESH is not modeled");
            return;
        }
        stats_.refreshes++;
        banks_idle("AUTO REFRESH");
        busy_until_ = cycle_ + uint64_t(timing_.rfc);
        busy_reason_ = "tRFC";

        if (refresh_count_ > 0) {
            uint64_t interval = cycle_ - stats_.last_refresh_cycle;
            if (init_state_ == Init::done)
                stats_.worst_refresh_interval = std::max(stats_.worst_refresh_interval, interval);
        } else {
            stats_.first_refresh_cycle = cycle_;
        }
        stats_.last_refresh_cycle = cycle_;
        refresh_times_[size_t(refresh_count_ % uint64_t(timing_.refresh_rows))] = cycle_;
        refresh_count_++;
        if (init_state_ == Init::done) {
            refresh_after_init_++;
        } else if (init_state_ == Init::sequence) {
            init_refresh_count_++;
            if (mode_set_ && init_refresh_count_ >= timing_.init_refreshes) {
                init_state_ = Init::done;
                refresh_origin_ = cycle_;
                stats_.init_done_cycle = cycle_;
            }
        }
        return;
    }

    case 0: {  // LOAD MODE REGISTER
        stats_.mode_sets++;
        banks_idle("LOAD MODE REGISTER");
        busy_until_ = cycle_ + uint64_t(timing_.mrd);
        busy_reason_ = "tMRD";
        for (const ReadBurst& read : reads_)
            if (read.last >= cycle_) error("state", "LOAD MODE REGISTER during a read burst");

        unsigned a = pins.a;
        int lengths[8] = {1, 2, 4, 8, 0, 0, 0, COLUMNS};
        int length = lengths[a & 7u];
        int latency = int(a >> 4 & 7u);
        if (length == 0) error("mode", "reserved burst length code " + std::to_string(a & 7u));
        if (length == COLUMNS && (a >> 3 & 1)) error("mode", "full page with interleaved bursts");
        if (latency != 2 && latency != 3) {
            error("mode", "CAS latency code " + std::to_string(latency) + " is reserved");
            latency = 3;
        } else if (latency < timing_.min_cas_latency) {
            error("CL", "CAS latency " + std::to_string(latency) + " is too short at this clock");
        }
        if (a >> 7 & 3u) error("mode", "operating mode bits A8:A7 not zero");
        if (a >> 10) error("mode", "reserved bits A12:A10 not zero");
        cas_latency_ = latency;
        burst_length_ = length ? length : 1;
        interleaved_ = (a >> 3 & 1) != 0;
        single_write_ = (a >> 9 & 1) != 0;
        mode_set_ = true;
        if (init_state_ == Init::sequence && init_refresh_count_ >= timing_.init_refreshes) {
            init_state_ = Init::done;
            refresh_origin_ = cycle_;
            stats_.init_done_cycle = cycle_;
        }
        return;
    }

    case 6:  // BURST TERMINATE
        stats_.burst_stops++;
        if (cycle_ <= auto_precharge_burst_end_)
            error("state", "BURST TERMINATE of a burst with auto precharge");
        write_.running = false;
        terminate_reads(0, true, cycle_ + cl_cycles - 2);
        return;
    }
}

void SdramModel::write_beat(const SdramPins& pins) {
    if (!write_.running) return;
    int beat = int(cycle_ - write_.edge);
    if (beat >= write_.length) {
        write_.running = false;
        return;
    }
    Bank& bank = banks_[write_.bank];
    uint8_t enable = uint8_t(~pins.dqm & 0xFu);
    if (enable) {
        if (!pins.dq_oe) error("DQ", "write data not driven");
        uint32_t index = word_index(write_.bank, write_.row, column(write_, beat));
        uint32_t value = pins.dq_oe ? pins.dq_out : noise();
        uint32_t lanes = 0;
        for (int b = 0; b < 4; b++)
            if (enable >> b & 1) lanes |= 0xFFu << (8 * b);
        data_[index] = (data_[index] & ~lanes) | (value & lanes);
        uint8_t before = mask_[index];
        mask_[index] = uint8_t(before | enable);
        if (before != 0xF && mask_[index] == 0xF) distinct_words_++;
        stats_.words_written++;
        bank.last_write_data = cycle_;
        bank.wrote = true;
    } else {
        stats_.words_masked++;
    }
    if (beat + 1 >= write_.length && write_.length < COLUMNS) write_.running = false;
}

void SdramModel::read_drive() {
    drive_before_ = drive_now_;
    drive_now_ = 0;
    drive_data_ = 0;

    // the bus in the cycle that starts at this edge
    uint64_t bus_cycle = cycle_;
    for (const ReadBurst& read : reads_) {
        if (bus_cycle < read.first || bus_cycle > read.last) continue;
        int beat = int(bus_cycle - read.first);
        if (read.burst.length < COLUMNS && beat >= read.burst.length) continue;

        // DQM masks read data with a latency of two cycles
        uint8_t enable = uint8_t(~dqm_previous_ & 0xFu);
        uint32_t index = word_index(read.burst.bank, read.burst.row, column(read.burst, beat));
        if ((mask_[index] & enable) != enable)
            error("unwritten", "read of bank " + std::to_string(read.burst.bank) + " row " +
                                   std::to_string(read.burst.row) + " column " +
                                   std::to_string(column(read.burst, beat)) + ", never written");
        drive_now_ = enable;
        drive_data_ = data_[index];
        if (enable) stats_.words_read++;
    }

    reads_.erase(std::remove_if(reads_.begin(), reads_.end(),
                                [bus_cycle](const ReadBurst& read) { return read.last <= bus_cycle; }),
                 reads_.end());
}

void SdramModel::check_banks() {
    for (unsigned b = 0; b < BANKS; b++) {
        Bank& bank = banks_[b];
        if (bank.active && !bank.ras_max_reported && cycle_ - bank.activated > uint64_t(timing_.ras_max)) {
            error("tRAS max", "bank " + std::to_string(b) + " open for more than " +
                                  std::to_string(timing_.ras_max) + " cycles");
            bank.ras_max_reported = true;
        }
    }
}

// every row must be refreshed again within tREF, the commands taking the
// rows in order, which binds a run of 64 ms or more. Shorter runs are held to
// distributed refresh, where after initialization the count may trail the
// elapsed time divided by tREF / 8192 by at most refresh_slack commands.
void SdramModel::check_refresh() {
    if (init_state_ != Init::done) return;

    uint64_t rows = uint64_t(timing_.refresh_rows);
    uint64_t deadline = refresh_count_ >= rows
                            ? refresh_times_[size_t(refresh_count_ % rows)] + uint64_t(timing_.refresh_window)
                            : refresh_origin_ + uint64_t(timing_.refresh_window);
    if (cycle_ > deadline && !refresh_deadline_reported_) {
        error("tREF", "a row went unrefreshed for more than " + std::to_string(timing_.refresh_window) +
                          " cycles");
        refresh_deadline_reported_ = true;
    }

    if (!refresh_proxy_) return;
    uint64_t due = (cycle_ - refresh_origin_) * rows / uint64_t(timing_.refresh_window);
    bool owed = due > refresh_after_init_ + uint64_t(timing_.refresh_slack);
    if (owed && !refresh_owed_reported_)
        error("tREFI", std::to_string(due) + " refreshes due since initialization, " +
                           std::to_string(refresh_after_init_) + " issued");
    refresh_owed_reported_ = owed;
}

void SdramModel::set_refresh_proxy(bool enabled) {
    if (enabled && !refresh_proxy_ && init_state_ == Init::done) {
        refresh_origin_ = cycle_;
        refresh_after_init_ = 0;
    }
    refresh_proxy_ = enabled;
}

void SdramModel::finish() {
    stats_.cycles = cycle_;
    if (init_state_ != Init::done) error("init", "initialization never completed");
}

}  // namespace sdram
