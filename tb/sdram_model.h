#pragma once

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

namespace sdram {

constexpr int BANKS   = 4;
constexpr int ROWS    = 8192;
constexpr int COLUMNS = 512;
constexpr uint32_t WORDS = uint32_t(BANKS) * ROWS * COLUMNS;

// word index used by the back door, independent of any controller mapping
constexpr uint32_t word_index(unsigned bank, unsigned row, unsigned column) {
    return (uint32_t(bank) << 22) | (uint32_t(row) << 9) | column;
}

// timing in sdram_clk cycles
struct SdramTiming {
    int rcd;                 // ACTIVE to READ or WRITE
    int rp;                  // PRECHARGE to ACTIVE or REFRESH
    int ras_min;             // ACTIVE to PRECHARGE
    int64_t ras_max;
    int rc;                  // ACTIVE to ACTIVE, same bank
    int rrd;                 // ACTIVE to ACTIVE, other bank
    int dpl;                 // last data in to PRECHARGE (tWR)
    int mrd;                 // LOAD MODE REGISTER to next command
    int rfc;                 // AUTO REFRESH to next command
    int64_t power_up;        // NOP with CKE high before the first command
    int init_refreshes;      // AUTO REFRESH commands before the first ACTIVE
    int64_t refresh_window;  // tREF, every row once per window
    int refresh_rows;        // AUTO REFRESH commands per window
    int refresh_slack;       // distributed refresh, commands the count may trail by
    int min_cas_latency;     // lowest CL allowed at this clock period

    // datasheet figures in whole cycles of period_ns, with the clock off by
    // up to tolerance either way: minimum times are taken at the fast limit,
    // tRAS max and the refresh window at the slow limit
    static SdramTiming at(double period_ns, double tolerance = 0.0);
};

struct SdramPins {
    bool cke, cs_n, ras_n, cas_n, we_n;
    uint8_t  ba;             // 2 bits
    uint16_t a;              // 13 bits
    uint8_t  dqm;            // 4 bits, bit b masks byte b
    uint32_t dq_out;
    bool     dq_oe;
};

struct SdramError {
    uint64_t cycle;
    std::string parameter;   // tRCD, tRP, ..., init, state, contention, unwritten
    std::string text;
};

struct SdramStats {
    uint64_t cycles = 0;
    uint64_t activates = 0, reads = 0, writes = 0, precharges = 0, precharge_all = 0;
    uint64_t refreshes = 0, mode_sets = 0, burst_stops = 0;
    uint64_t words_written = 0, words_read = 0;
    uint64_t words_masked = 0;             // write beats with every byte masked
    uint64_t init_done_cycle = 0;          // first cycle after the mode register was set
    uint64_t worst_refresh_interval = 0;   // cycles between two AUTO REFRESH after init
    uint64_t first_refresh_cycle = 0, last_refresh_cycle = 0;
};

class SdramModel {
public:
    explicit SdramModel(const SdramTiming& timing = SdramTiming::at(10.0));
    ~SdramModel();

    // called once per rising edge of sdram_clk, after the edge, with the
    // otn_core outputs as they are then. The pins carry the outputs of the
    // call before (output register), and the value returned for sdram_dq_in
    // is the DQ bus sampled at this edge (input register).
    uint32_t clock(const SdramPins& core);

    void finish();

    // the distributed refresh rule restarts from zero when enabled again,
    // and the tREF rule is never paused
    void set_refresh_proxy(bool enabled);

    bool ok() const { return error_count_ == 0; }
    uint64_t error_count() const { return error_count_; }
    const std::vector<SdramError>& errors() const { return errors_; }  // first 64 kept
    void set_log(FILE* stream) { log_ = stream; }                      // each error as it occurs, nullptr for none

    // back door
    bool written(uint32_t index) const;                  // every byte of the word written
    uint32_t peek(uint32_t index) const;
    void poke(uint32_t index, uint32_t value);           // marks the word written
    uint64_t words_ever_written() const;                 // distinct words holding data

    const SdramStats& stats() const { return stats_; }
    const SdramTiming& timing() const { return timing_; }
    int cas_latency() const { return cas_latency_; }
    int burst_length() const { return burst_length_; }   // COLUMNS for full page
    bool initialized() const { return init_state_ == Init::done; }

private:
    enum class Init { wait_cke, power_up, need_precharge, sequence, done };

    struct Bank {
        bool active = false;
        unsigned row = 0;
        uint64_t activated = 0, precharged = 0;
        bool ever_activated = false, ever_precharged = false;
        bool ras_max_reported = false;
        uint64_t last_write_data = 0;
        bool wrote = false;
        bool auto_precharge = false;     // pending, starts at auto_precharge_at
        uint64_t auto_precharge_at = 0;
    };

    struct Burst {
        bool running = false;
        unsigned bank = 0, row = 0, start = 0;
        int length = 0;                  // COLUMNS for full page
        uint64_t edge = 0;               // edge of the READ or WRITE
        bool auto_precharge = false;
    };

    // read data on the bus in cycles first..last, beat i in cycle first + i
    struct ReadBurst {
        Burst burst;
        uint64_t first = 0, last = 0;
    };

    void error(const char* parameter, const std::string& text);
    void edge(const SdramPins& pins);
    void command(const SdramPins& pins);
    void write_beat(const SdramPins& pins);
    void read_drive();
    void check_refresh();
    void check_banks();
    bool bank_ready_for_activate(unsigned bank, const char* what);
    bool banks_idle(const char* what);
    void precharge(unsigned bank);
    void terminate_reads(unsigned bank, bool all_banks, uint64_t last_cycle);
    unsigned column(const Burst& burst, int beat) const;
    uint32_t noise();

    SdramTiming timing_;
    SdramStats stats_;
    std::vector<SdramError> errors_;
    uint64_t error_count_ = 0;
    FILE* log_ = stderr;

    std::unique_ptr<uint32_t[]> data_;
    std::unique_ptr<uint8_t[]> mask_;
    uint64_t distinct_words_ = 0;

    SdramPins pins_{};                   // at the device pins, registered at this edge
    SdramPins staged_{};                 // in the output register
    uint64_t cycle_ = 0;
    bool cke_previous_ = false;
    uint8_t dqm_previous_ = 0xF;

    Init init_state_ = Init::wait_cke;
    uint64_t cke_high_at_ = 0;
    int init_refresh_count_ = 0;
    bool mode_set_ = false;
    int cas_latency_ = 0;
    int burst_length_ = 0;
    bool interleaved_ = false;
    bool single_write_ = false;

    Bank banks_[BANKS];
    Burst write_;
    uint64_t auto_precharge_burst_end_ = 0;  // last edge of a burst with auto precharge
    bool dqm_low_reported_ = false;
    std::vector<ReadBurst> reads_;
    uint64_t last_activate_ = 0;
    bool any_activate_ = false;
    uint64_t busy_until_ = 0;            // tRFC and tMRD
    const char* busy_reason_ = "";

    uint64_t refresh_origin_ = 0;
    std::vector<uint64_t> refresh_times_;  // ring of the last refresh_rows commands
    uint64_t refresh_count_ = 0;
    uint64_t refresh_after_init_ = 0;
    bool refresh_owed_reported_ = false;
    bool refresh_proxy_ = true;
    bool refresh_deadline_reported_ = false;

    // device drive of the bus in the cycle just ended and the one before
    uint8_t drive_now_ = 0, drive_before_ = 0;
    uint32_t drive_data_ = 0;
    uint32_t noise_ = 0x2545F491u;
};

}  // namespace sdram
