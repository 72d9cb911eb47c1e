#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>

#include "otn_model.h"

namespace tb {

struct RtlEvent {
  uint8_t code = 0;
  uint8_t action = 0;
  uint8_t disagree = 0;
  bool invalid = false;
  uint8_t mfas = 0;
  uint64_t cycle = 0;
};

// decisions of one justification engine against the model's received list
class EventCheck {
 public:
  explicit EventCheck(std::string name) : name_(std::move(name)) {}

  const std::string& name() const { return name_; }
  // no model queue means the engine must stay silent
  void attach(otn::Queue<otn::JcEvent>* received, otn::Queue<otn::JcEvent>* sent);
  void detach();
  bool attached() const { return received_ != nullptr; }

  void push(const RtlEvent& event);
  // sees every decision, with the model's once it is compared and without one when it is dropped
  void observe(std::function<void(const RtlEvent&, const otn::JcEvent*)> observer) { observer_ = std::move(observer); }

  void interrupt_begin(const std::string& cause);
  void interrupt_end() { interrupt_ended_ = true; }
  // for an engine that may run on without a gap: the interruption also ends at the next decision that matches
  void interrupt_end_on_match() {
    interrupt_ended_ = true;
    end_on_match_ = true;
  }
  bool interrupted() const { return interrupted_; }

  bool acquired() const { return state_ == kLocked && !interrupted_; }
  uint64_t compared() const { return compared_; }
  uint64_t disagreeing() const { return disagreeing_; }
  uint64_t changed() const { return changed_; }
  uint64_t mfas_hits() const { return mfas_hits_; }
  uint64_t double_positive() const { return double_positive_; }
  uint64_t invalid() const { return invalid_; }
  uint64_t nonzero() const { return nonzero_; }
  // decisions of two consecutive frames of this engine, by action
  uint64_t pairs(uint8_t first, uint8_t second) const { return pairs_[first & 3][second & 3]; }
  uint64_t double_then_none() const { return pairs(otn::kActionDoublePositive, otn::kActionNone); }
  uint64_t none_then_double() const { return pairs(otn::kActionNone, otn::kActionDoublePositive); }
  uint64_t negative_then_double() const { return pairs(otn::kActionNegative, otn::kActionDoublePositive); }

  bool finish(uint64_t min_events);

 private:
  enum State { kSearch, kLocked };

  void process();
  void compare(const RtlEvent& event, const otn::JcEvent& model);
  void trim();

  std::string name_;
  std::function<void(const RtlEvent&, const otn::JcEvent*)> observer_;
  otn::Queue<otn::JcEvent>* received_ = nullptr;
  otn::Queue<otn::JcEvent>* sent_ = nullptr;
  std::deque<RtlEvent> pending_;
  State state_ = kSearch;
  uint64_t position_ = 0;
  bool interrupted_ = false;
  bool interrupt_ended_ = false;
  bool end_on_match_ = false;
  std::string cause_;
  uint64_t unexpected_ = 0;

  uint64_t compared_ = 0;
  uint64_t segments_ = 0;
  uint64_t compared_at_locate_ = 0;
  uint64_t disagreeing_ = 0;
  uint64_t changed_ = 0;
  uint64_t mfas_hits_ = 0;
  uint64_t double_positive_ = 0;
  uint64_t invalid_ = 0;
  uint64_t nonzero_ = 0;
  uint64_t pairs_[4][4] = {};
  uint64_t last_position_ = UINT64_MAX;
  uint8_t last_action_ = 0;
};

}  // namespace tb
