#include "tb_case.h"

#include <cmath>
#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>

#include "tb_history.h"
#include "tb_limits.h"
#include "tb_slip.h"

namespace tb {

namespace {

class Error : public std::runtime_error {
 public:
  Error(const std::string& where, const std::string& what) : std::runtime_error(where + ": " + what) {}
};

long long parse_int(const std::string& text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::invalid_argument("bad number " + text);
  return value;
}

double parse_double(const std::string& text) {
  size_t used = 0;
  double value = std::stod(text, &used);
  if (used != text.size()) throw std::invalid_argument("bad number " + text);
  return value;
}

// keyword value pairs after a fixed head
std::map<std::string, std::string> options(const std::vector<std::string>& words, size_t first) {
  std::map<std::string, std::string> out;
  for (size_t i = first; i < words.size(); ++i) {
    if (words[i] == "stress") {
      out["stress"] = "1";
      continue;
    }
    if (i + 1 >= words.size()) throw std::invalid_argument("missing value after " + words[i]);
    out[words[i]] = words[i + 1];
    ++i;
  }
  return out;
}

std::string need(const std::map<std::string, std::string>& map, const std::string& key) {
  auto it = map.find(key);
  if (it == map.end()) throw std::invalid_argument("missing " + key);
  return it->second;
}

otn::ClockOffset parse_offset(const std::map<std::string, std::string>& map) {
  otn::ClockOffset offset;
  offset.ppm = parse_double(need(map, "ppm"));
  if (map.count("drift")) offset.drift = parse_double(map.at("drift"));
  if (map.count("low")) offset.low = parse_double(map.at("low"));
  if (map.count("high")) offset.high = parse_double(map.at("high"));
  bool stress = map.count("stress") != 0;
  if (!stress && (offset.low < -20 || offset.high > 20))
    throw std::invalid_argument("offset range beyond +/-20 ppm needs the stress keyword");
  if (offset.ppm < offset.low || offset.ppm > offset.high) throw std::invalid_argument("ppm outside low to high");
  return offset;
}

const std::set<std::string> kVerbs = {"wait",        "run",         "stop_clock",      "start_clock",
                                      "lane_error",  "expect_fill", "expect_holdover", "check_overhead",
                                      "reset",       "set_mode",    "set_bmp",         "mgmt",
                                      "trace_start", "trace_cmd",   "trace_wait",      "trace_check",
                                      "trace_busy",  "access_after_reset", "frame_error", "wait_down",
                                      "expect_register", "set_nominal", "nominal_pulse", "wait_dpll",
                                      "trace_status", "trace_start_stop", "row_miss", "reset_queued",
                                      "core_clock_hold", "parity_error", "trace_arm", "trace_expect",
                                      "mode_toggle", "trace_write_wait"};

const std::set<std::string> kTraceFlags = {"running", "triggered", "stopped", "wrapped",
                                           "ready",   "overflow",  "lost",    "gap"};

const std::set<std::string> kLaneVerbs = {"marker_error", "lane_order", "lane_delay", "header_errors", "expect_port"};

void check_lane_step(const Step& step) {
  const auto& a = step.args;
  auto count = [&](size_t low, size_t high) {
    if (a.size() < low || a.size() > high) throw std::invalid_argument(step.verb + ": wrong number of arguments");
  };
  auto one_port = [&]() {
    if (parse_list(a[0], otn::kPorts).size() != 1) throw std::invalid_argument(step.verb + " takes one port");
  };
  if (step.verb == "marker_error") {
    count(3, 4);
    one_port();
    parse_list(a[1], otn::kLanes);
    if (a[2] == "missing") {
      count(3, 3);
    } else if (a[2] == "lane" || a[2] == "sequence") {
      count(4, 4);
      long long value = parse_int(a[3]);
      if (a[2] == "lane" && (value < 0 || value > 15)) throw std::invalid_argument("marker lane number is 0 to 15");
      if (a[2] == "sequence" && value == 0) throw std::invalid_argument("a sequence error needs a nonzero offset");
    } else {
      throw std::invalid_argument("marker_error PORT LANE missing|lane N|sequence N");
    }
  } else if (step.verb == "lane_order" || step.verb == "lane_delay") {
    count(5, 5);
    one_port();
    std::set<long long> seen;
    for (size_t l = 1; l < 5; ++l) {
      long long value = parse_int(a[l]);
      if (step.verb == "lane_order" && (value < 0 || value >= otn::kLanes || !seen.insert(value).second))
        throw std::invalid_argument("lane_order takes a permutation of 0 to 3");
      if (step.verb == "lane_delay" && (value < 0 || value > 4096))
        throw std::invalid_argument("lane_delay is 0 to 4096 blocks");
    }
  } else if (step.verb == "header_errors") {
    count(8, 8);
    one_port();
    parse_list(a[1], otn::kLanes);
    auto opt = options(a, 2);
    long long blocks = parse_int(need(opt, "blocks"));
    if (blocks < 1 || blocks > 64) throw std::invalid_argument("header_errors is 1 to 64 blocks");
    if (parse_time(need(opt, "every")) <= 0 || parse_int(need(opt, "count")) < 1)
      throw std::invalid_argument("header_errors needs a period and a count");
  } else if (step.verb == "expect_port") {
    count(4, 4);
    parse_list(a[0], otn::kPorts);
    if (a[1] != "aligned" && a[1] != "unaligned") throw std::invalid_argument("expect_port LIST aligned|unaligned losses N");
    if (a[2] != "losses" || parse_int(a[3]) < 0) throw std::invalid_argument("expect_port LIST aligned|unaligned losses N");
  }
}

const std::set<std::string> kMgmtErrorChecks = {"frame_errors", "request_errors", "address_change",
                                                "unmapped_reads"};

const std::set<std::string> kResetDomains = {"core", "tx", "sdram", "eth_rx", "eth_tx"};

const std::set<std::string> kMgmtChecks = {"registers",   "arp",         "bad_fcs",
                                           "back_to_back", "lost_reply", "lost_reset_reply",
                                           "host_restart_same_sequence", "second_host_sequence",
                                           "capture_repeat",
                                           "mdio", "phy_reset", "parity", "trace_registers", "trace_shadow"};

void check_step(const Step& step) {
  const auto& a = step.args;
  auto count = [&](size_t n) {
    if (a.size() != n) throw std::invalid_argument(step.verb + " takes " + std::to_string(n) + " arguments");
  };
  if (step.verb == "wait") {
    count(2);
    if (a[0] != "acquired") throw std::invalid_argument("only 'wait acquired TIME' is known");
    parse_time(a[1]);
  } else if (step.verb == "run") {
    if (a.size() == 3 && a[0] == "random") {
      double low = parse_time(a[1]);
      if (low < 0 || parse_time(a[2]) < low) throw std::invalid_argument("run random MIN MAX needs MIN <= MAX");
    } else {
      count(1);
      parse_time(a[0]);
    }
  } else if (step.verb == "stop_clock" || step.verb == "start_clock" || step.verb == "expect_holdover" ||
             step.verb == "check_overhead") {
    count(1);
    parse_list(a[0], otn::kPorts);
  } else if (step.verb == "expect_fill" || step.verb == "lane_error") {
    count(2);
    parse_list(a[0], otn::kPorts);
    parse_time(a[1]);
  } else if (step.verb == "reset") {
    if (a.empty()) throw std::invalid_argument("reset needs a domain");
    if (a[0] == "rx") {
      count(2);
      parse_list(a[1], otn::kPorts);
    } else if (a[0] == "core" && a.size() == 2) {
      if (a[1] != "history" && a[1] != "trace") throw std::invalid_argument("reset core takes history, trace or nothing");
    } else if (kResetDomains.count(a[0])) {
      count(1);
    } else {
      throw std::invalid_argument("reset domain is core, rx, tx, sdram, eth_rx or eth_tx");
    }
  } else if (step.verb == "access_after_reset") {
    count(2);
    if (a[0] != "rx") throw std::invalid_argument("access_after_reset takes rx PORT");
    if (parse_list(a[1], otn::kPorts).size() != 1) throw std::invalid_argument("access_after_reset takes one port");
  } else if (step.verb == "mgmt") {
    count(1);
    if (!kMgmtChecks.count(a[0]) && !kMgmtErrorChecks.count(a[0]))
      throw std::invalid_argument("unknown management check " + a[0]);
  } else if (step.verb == "trace_start") {
    if (a.empty()) throw std::invalid_argument("trace_start event|raw PORT [post WORDS]");
    size_t first = 1;
    if (a[0] == "raw") {
      if (a.size() < 2) throw std::invalid_argument("trace_start raw needs a port");
      parse_list(a[1], otn::kPorts);
      first = 2;
    } else if (a[0] != "event") {
      throw std::invalid_argument("trace mode is event or raw");
    }
    auto opt = options(a, first);
    for (const auto& item : opt)
      if (item.first != "post" && item.first != "mask") throw std::invalid_argument("unknown trace_start option " + item.first);
    if (opt.count("post")) parse_int(opt["post"]);
    if (opt.count("mask") && (parse_int(opt["mask"]) < 0 || parse_int(opt["mask"]) > 0xFFFF))
      throw std::invalid_argument("trace mask is 16 bits");
  } else if (step.verb == "trace_cmd") {
    count(1);
    if (a[0] != "trigger" && a[0] != "stop") throw std::invalid_argument("trace_cmd is trigger or stop");
  } else if (step.verb == "trace_wait" || step.verb == "trace_write_wait") {
    count(1);
    parse_time(a[0]);
  } else if (step.verb == "trace_check") {
    count(1);
    if (a[0] != "events" && a[0] != "raw" && a[0] != "gaps" && a[0] != "gap" && a[0] != "core_reset")
      throw std::invalid_argument("trace_check is events, raw, gaps, gap or core_reset");
  } else if (step.verb == "trace_busy" || step.verb == "trace_start_stop") {
    count(0);
  } else if (step.verb == "trace_status") {
    if (a.empty()) throw std::invalid_argument("trace_status takes status bits, each with - when it must be clear");
    for (const std::string& flag : a)
      if (!kTraceFlags.count(flag[0] == '-' ? flag.substr(1) : flag))
        throw std::invalid_argument("unknown TRACE_STATUS bit " + flag);
  } else if (step.verb == "row_miss") {
    count(2);
    if (a[0] != "reads" && a[0] != "writes") throw std::invalid_argument("row_miss takes reads or writes");
    long long rounds = parse_int(a[1]);
    if (rounds < 1 || rounds > 16) throw std::invalid_argument("row_miss takes 1 to 16 rounds");
  } else if (step.verb == "reset_queued") {
    count(1);
    if (a[0] != "sdram" && a[0] != "eth_rx") throw std::invalid_argument("reset_queued takes sdram or eth_rx");
  } else if (step.verb == "core_clock_hold") {
    count(1);
    double hold = parse_time(a[0]);
    if (hold <= 0 || hold > 100e-6) throw std::invalid_argument("core_clock_hold is above 0 and at most 100 us");
  } else if (step.verb == "parity_error") {
    count(2);
    parse_list(a[0], otn::kChannels);
    if (parse_int(a[1]) < 1) throw std::invalid_argument("parity_error takes CHANNELS COUNT");
  } else if (step.verb == "trace_arm") {
    count(3);
    for (const std::string& value : a) parse_int(value);
  } else if (step.verb == "trace_expect") {
    if (a.empty()) throw std::invalid_argument("trace_expect running [disagree] [invalid], or triggered INDEX");
    if (a[0] == "triggered") {
      count(2);
      if (parse_int(a[1]) < 0 || parse_int(a[1]) > 7) throw std::invalid_argument("trigger source is 0 to 7");
    } else if (a[0] == "running") {
      for (size_t i = 1; i < a.size(); ++i)
        if (a[i] != "disagree" && a[i] != "invalid") throw std::invalid_argument("trace_expect running takes disagree or invalid");
    } else {
      throw std::invalid_argument("trace_expect running or triggered");
    }
  } else if (step.verb == "set_mode") {
    count(2);
    parse_list(a[0], otn::kPorts);
    if (a[1] != "trib" && a[1] != "10g") throw std::invalid_argument("mode is trib or 10g");
  } else if (step.verb == "frame_error") {
    if (a.size() < 2) throw std::invalid_argument("frame_error fas|mfas|odu1 TARGET count N [byte B] [mask M]");
    if (a[0] != "fas" && a[0] != "mfas" && a[0] != "odu1") throw std::invalid_argument("frame error is fas, mfas or odu1");
    if (parse_list(a[1], a[0] == "odu1" ? otn::kChannels : otn::kPorts).size() != 1)
      throw std::invalid_argument("frame_error takes one port or channel");
    auto opt = options(a, 2);
    for (const auto& item : opt)
      if (item.first != "count" && item.first != "byte" && item.first != "mask")
        throw std::invalid_argument("unknown frame_error option " + item.first);
    if (parse_int(need(opt, "count")) < 1) throw std::invalid_argument("frame_error count is at least 1");
    if (opt.count("byte") && (parse_int(opt["byte"]) < 0 || parse_int(opt["byte"]) > 5 || a[0] == "mfas"))
      throw std::invalid_argument("byte is a FAS byte, 0 to 5");
    if (opt.count("mask") && (parse_int(opt["mask"]) < 1 || parse_int(opt["mask"]) > 255))
      throw std::invalid_argument("mask is 1 to 255");
  } else if (step.verb == "wait_down") {
    count(2);
    parse_list(a[0], otn::kChannels);
    parse_time(a[1]);
  } else if (step.verb == "expect_register") {
    if (a.size() != 2 && !(a.size() == 4 && a[2] == "mask"))
      throw std::invalid_argument("expect_register NAME VALUE [mask MASK]");
    uint32_t address = 0;
    if (!register_address(a[0], &address)) throw std::invalid_argument("unknown register " + a[0]);
    parse_int(a[1]);
    if (a.size() == 4) parse_int(a[3]);
  } else if (step.verb == "set_nominal") {
    if (a.empty() || (a[0] != "2g5" && a[0] != "10g")) throw std::invalid_argument("set_nominal 2g5|10g ...");
    if (!(a.size() == 2 && a[1] == "nominal") && !(a.size() == 3 && (a[1] == "offset" || a[1] == "word")))
      throw std::invalid_argument("set_nominal 2g5|10g nominal|offset STEPS|word VALUE");
    if (a.size() == 3) parse_int(a[2]);
  } else if (step.verb == "nominal_pulse") {
    if ((a.size() != 3 && !(a.size() == 4 && a[3] == "restart")) || parse_list(a[0], otn::kChannels).size() != 1 ||
        a[1] != "word")
      throw std::invalid_argument("nominal_pulse CHANNEL word VALUE [restart]");
    parse_int(a[2]);
  } else if (step.verb == "mode_toggle") {
    count(2);
    parse_list(a[0], otn::kPorts);
    long long writes = parse_int(a[1]);
    if (writes < 2 || writes > 64 || writes % 2 != 0) throw std::invalid_argument("mode_toggle takes an even count of 2 to 64 writes");
  } else if (step.verb == "wait_dpll") {
    parse_list(a.at(0), otn::kChannels);
    if (a.size() == 3 && a[1] == "saturated") {
      parse_time(a[2]);
    } else if (a.size() == 4 && a[1] == "error") {
      parse_int(a[2]);
      parse_time(a[3]);
    } else {
      throw std::invalid_argument("wait_dpll CHANNELS saturated TIME or wait_dpll CHANNELS error MAX TIME");
    }
  } else if (step.verb == "set_bmp") {
    if (a.size() != 2 && !(a.size() == 3 && a[2] == "late")) throw std::invalid_argument("set_bmp CHANNELS amp|bmp [late]");
    std::vector<int> channels = parse_list(a[0], otn::kChannels);
    for (int c : channels)
      if (c / 4 != channels.front() / 4) throw std::invalid_argument("set_bmp takes the channels of one port");
    if (a[1] != "amp" && a[1] != "bmp") throw std::invalid_argument("map is amp or bmp");
  } else if (kLaneVerbs.count(step.verb)) {
    check_lane_step(step);
  } else if (slip_verb(step.verb)) {
    check_slip_step(step);
  } else if (HistoryCheck::handles(step.verb)) {
    HistoryCheck::parse(step);
  }
}

}  // namespace

double parse_time(const std::string& text) {
  static const std::pair<const char*, double> units[] = {{"ns", 1e-9}, {"us", 1e-6}, {"ms", 1e-3}, {"s", 1}};
  for (const auto& unit : units) {
    size_t n = std::string(unit.first).size();
    if (text.size() > n && text.compare(text.size() - n, n, unit.first) == 0 &&
        (n > 1 || std::isdigit(static_cast<unsigned char>(text[text.size() - 2]))))
      return parse_double(text.substr(0, text.size() - n)) * unit.second;
  }
  throw std::invalid_argument("time needs a unit (ns, us, ms, s): " + text);
}

std::vector<int> parse_list(const std::string& text, int count) {
  std::vector<int> out;
  if (text == "*") {
    for (int i = 0; i < count; ++i) out.push_back(i);
    return out;
  }
  std::stringstream stream(text);
  std::string item;
  while (std::getline(stream, item, ',')) {
    size_t dash = item.find('-');
    int low = static_cast<int>(parse_int(item.substr(0, dash)));
    int high = dash == std::string::npos ? low : static_cast<int>(parse_int(item.substr(dash + 1)));
    if (low < 0 || high >= count || low > high) throw std::invalid_argument("index out of range: " + item);
    for (int i = low; i <= high; ++i) out.push_back(i);
  }
  return out;
}

Case load_case(const std::string& path, int payload_columns) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);

  Case spec;
  std::string base = path.substr(path.find_last_of('/') + 1);
  spec.name = base.substr(0, base.find('.'));
  spec.config.geometry.payload_columns = payload_columns;

  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    ++number;
    std::string where = path + ":" + std::to_string(number);
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::stringstream stream(text);
    std::vector<std::string> words;
    for (std::string word; stream >> word;) words.push_back(word);
    if (words.empty()) continue;

    try {
      const std::string& key = words[0];
      otn::Config& config = spec.config;
      if (kVerbs.count(key) || kLaneVerbs.count(key) || slip_verb(key) || HistoryCheck::handles(key)) {
        Step step;
        step.verb = key;
        step.args.assign(words.begin() + 1, words.end());
        step.line = number;
        check_step(step);
        spec.steps.push_back(step);
      } else if (key == "ports") {
        spec.active.fill(false);
        for (int p : parse_list(words.at(1), otn::kPorts)) spec.active[static_cast<size_t>(p)] = true;
      } else if (key == "seed") {
        config.seed = static_cast<uint64_t>(parse_int(words.at(1)));
      } else if (key == "mode") {
        bool mode_10g = words.at(2) == "10g";
        if (!mode_10g && words.at(2) != "trib") throw std::invalid_argument("mode is trib or 10g");
        for (int p : parse_list(words.at(1), otn::kPorts)) config.mode_10g[static_cast<size_t>(p)] = mode_10g;
      } else if (key == "map") {
        bool bmp = words.at(2) == "bmp";
        if (!bmp && words.at(2) != "amp") throw std::invalid_argument("map is amp or bmp");
        for (int c : parse_list(words.at(1), otn::kChannels)) config.bmp[static_cast<size_t>(c)] = bmp;
      } else if (key == "clock") {
        const std::string& domain = words.at(1);
        if (domain == "core" || domain == "tx" || domain == "sdram" || domain == "eth_rx" || domain == "eth_tx") {
          otn::ClockOffset offset = parse_offset(options(words, 2));
          if (domain == "core") spec.core = offset;
          else if (domain == "tx") spec.tx = offset;
          else if (domain == "sdram") spec.sdram = offset;
          else if (domain == "eth_rx") spec.eth_rx = offset;
          else spec.eth_tx = offset;
        } else {
          otn::ClockOffset offset = parse_offset(options(words, 3));
          if (domain == "line") {
            for (int p : parse_list(words.at(2), otn::kPorts)) config.line[static_cast<size_t>(p)] = offset;
          } else if (domain == "odu1") {
            for (int c : parse_list(words.at(2), otn::kChannels)) config.odu1[static_cast<size_t>(c)] = offset;
          } else if (domain == "client") {
            for (int c : parse_list(words.at(2), otn::kChannels)) config.client[static_cast<size_t>(c)] = offset;
          } else {
            throw std::invalid_argument("clock domain is line, odu1, client, core, tx, sdram, eth_rx or eth_tx");
          }
        }
      } else if (key == "dense") {
        config.dense = words.at(1) == "on";
      } else if (key == "justify") {
        if (words.at(1) != "random") throw std::invalid_argument("justify takes random");
        config.random_justify = true;
      } else if (key == "skew" || key == "bit_delay") {
        for (int p : parse_list(words.at(1), otn::kPorts))
          for (size_t l = 0; l < otn::kLanes; ++l) {
            int value = static_cast<int>(parse_int(words.at(2 + l)));
            if (key == "skew") {
              if (value < 0 || value >= otn::kSkewLimit) throw std::invalid_argument("skew is 0 to 127 blocks");
              config.lane_skew[static_cast<size_t>(p)][l] = value;
            } else {
              if (value < 0 || value >= otn::kBlockBits) throw std::invalid_argument("bit delay is 0 to 35");
              config.lane_bit_delay[static_cast<size_t>(p)][l] = value;
            }
          }
      } else if (key == "frame_offset") {
        for (int p : parse_list(words.at(1), otn::kPorts))
          config.frame_offset[static_cast<size_t>(p)] = static_cast<int>(parse_int(words.at(2)));
      } else if (key == "mfas_start") {
        for (int p : parse_list(words.at(1), otn::kPorts))
          config.mfas_start[static_cast<size_t>(p)] = static_cast<uint8_t>(parse_int(words.at(2)));
      } else if (key == "gains") {
        spec.kp = static_cast<uint32_t>(parse_int(words.at(1)));
        spec.ki = static_cast<uint32_t>(parse_int(words.at(2)));
        if (spec.kp > 0x1FFFF || spec.ki > 0x1FFFF) throw std::invalid_argument("gains are 17 bits");
      } else if (key == "jc_error") {
        otn::JcLevel level;
        if (words.at(1) == "odu2") level = otn::JcLevel::kOdu2;
        else if (words.at(1) == "opu1") level = otn::JcLevel::kOpu1;
        else throw std::invalid_argument("jc_error level is odu2 or opu1");
        auto opt = options(words, 3);
        uint8_t copies = static_cast<uint8_t>(parse_int(need(opt, "copies")));
        uint8_t value = static_cast<uint8_t>(parse_int(need(opt, "value")));
        uint64_t from = static_cast<uint64_t>(parse_int(need(opt, "from")));
        uint64_t every = static_cast<uint64_t>(parse_int(need(opt, "every")));
        uint64_t times = static_cast<uint64_t>(parse_int(need(opt, "count")));
        if (copies == 0 || copies > 7 || value > 3 || every == 0) throw std::invalid_argument("bad jc_error");
        for (int c : parse_list(words.at(2), otn::kChannels))
          for (uint64_t k = 0; k < times; ++k) config.jc_errors.push_back({level, c, from + k * every, copies, value});
      } else if (key == "mfas_error" || key == "fas_error") {
        auto opt = options(words, 2);
        uint64_t from = static_cast<uint64_t>(parse_int(need(opt, "from")));
        uint64_t every = static_cast<uint64_t>(parse_int(need(opt, "every")));
        uint64_t times = static_cast<uint64_t>(parse_int(need(opt, "count")));
        uint8_t mask = opt.count("mask") ? static_cast<uint8_t>(parse_int(opt["mask"])) : 0x01;
        int byte = opt.count("byte") ? static_cast<int>(parse_int(opt["byte"])) : 0;
        if (every == 0 || mask == 0) throw std::invalid_argument("bad frame error");
        for (int p : parse_list(words.at(1), otn::kPorts))
          for (uint64_t k = 0; k < times; ++k) {
            otn::FrameError error{p, from + k * every, mask, byte};
            (key == "mfas_error" ? config.mfas_errors : config.fas_errors).push_back(error);
          }
      } else if (key == "stall") {
        Stall stall;
        stall.port = parse_list(words.at(1), otn::kPorts).at(0);
        stall.lanes = parse_list(words.at(2), otn::kLanes);
        auto opt = options(words, 3);
        stall.blocks = static_cast<int>(parse_int(need(opt, "blocks")));
        stall.from = parse_time(need(opt, "from"));
        stall.every = parse_time(need(opt, "every"));
        stall.count = static_cast<int>(parse_int(need(opt, "count")));
        if (stall.blocks <= 0 || stall.blocks >= otn::kSkewLimit) throw std::invalid_argument("stall is 1 to 127 blocks");
        spec.stalls.push_back(stall);
      } else if (key == "line_source") {
        if (words.size() != 2 || (words[1] != "window" && words[1] != "phase"))
          throw std::invalid_argument("line_source takes window or phase");
        spec.phase_source = words[1] == "phase";
      } else if (key == "min_bytes") {
        spec.min_bytes = static_cast<uint64_t>(parse_int(words.at(1)));
      } else if (key == "min_events") {
        spec.min_events = static_cast<uint64_t>(parse_int(words.at(1)));
      } else if (key == "min_dpll_samples") {
        spec.min_dpll_samples = static_cast<uint64_t>(parse_int(words.at(1)));
      } else if (key == "expect") {
        uint64_t low = static_cast<uint64_t>(parse_int(words.at(2)));
        uint64_t high = words.size() > 3 ? static_cast<uint64_t>(parse_int(words.at(3))) : UINT64_MAX;
        if (words.size() > 4 || high < low) throw std::invalid_argument("expect NAME MIN [MAX]");
        spec.expect[words.at(1)] = {low, high};
      } else if (key == "host_timeout") {
        spec.host_timeout = parse_time(words.at(1));
      } else if (key == "limit") {
        spec.limit = parse_time(words.at(1));
      } else {
        throw std::invalid_argument("unknown keyword " + key);
      }
    } catch (const Error&) {
      throw;
    } catch (const std::exception& error) {
      throw Error(where, error.what());
    }
  }

  if (spec.steps.empty()) throw std::runtime_error(path + ": no steps");
  for (const Stall& stall : spec.stalls) {
    for (int lane : stall.lanes)
      if (spec.config.lane_skew[static_cast<size_t>(stall.port)][static_cast<size_t>(lane)] + stall.blocks >=
          otn::kSkewLimit)
        throw std::runtime_error(path + ": stall and skew exceed the lane skew budget");
  }
  return spec;
}

}  // namespace tb
