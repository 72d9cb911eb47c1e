#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "otn_model.h"

namespace tb {

struct Step {
  std::string verb;
  std::vector<std::string> args;
  int line = 0;
};

// idle runs inserted on line lanes, at a block boundary after each time
struct Stall {
  int port = 0;
  std::vector<int> lanes;
  int blocks = 0;
  double from = 0;
  double every = 0;
  int count = 0;
};

struct Case {
  std::string name;
  otn::Config config;
  otn::ClockOffset core;
  otn::ClockOffset tx;
  otn::ClockOffset sdram;
  otn::ClockOffset eth_rx;
  otn::ClockOffset eth_tx;
  double host_timeout = 10e-3;  // before the host repeats a request
  uint32_t kp = 34360;
  uint32_t ki = 4504;
  std::array<bool, otn::kPorts> active{true, true, true, true};  // ports whose line clock runs
  std::vector<Stall> stalls;
  bool phase_source = false;  // line nibbles advance only where line_phase was high
  std::vector<Step> steps;
  uint64_t min_bytes = 8192;  // per 2.5G client, four times this for a 10G client
  uint64_t min_events = 8;    // per justification engine in use
  uint64_t min_dpll_samples = 2;
  std::map<std::string, std::pair<uint64_t, uint64_t>> expect;  // named totals, minimum and maximum
  double limit = 0.05;                     // simulated seconds
};

// throws std::runtime_error with the file and line on a bad case
Case load_case(const std::string& path, int payload_columns);

double parse_time(const std::string& text);
std::vector<int> parse_list(const std::string& text, int count);

}  // namespace tb
