#include "tb_events.h"

#include "tb_report.h"

namespace tb {

namespace {

constexpr size_t kKeepSearching = 4096;

}  // namespace

void EventCheck::attach(otn::Queue<otn::JcEvent>* received, otn::Queue<otn::JcEvent>* sent) {
  received_ = received;
  sent_ = sent;
  state_ = kSearch;
  pending_.clear();
  last_position_ = UINT64_MAX;
}

void EventCheck::detach() {
  received_ = nullptr;
  sent_ = nullptr;
  state_ = kSearch;
  pending_.clear();
  last_position_ = UINT64_MAX;
}

void EventCheck::interrupt_begin(const std::string& cause) {
  interrupted_ = true;
  interrupt_ended_ = false;
  end_on_match_ = false;
  cause_ = cause;
}

void EventCheck::push(const RtlEvent& event) {
  // an engine that a mode change left keeps deciding until port_oh takes the
  // new mode at a frame start
  if (received_ == nullptr) {
    if (observer_) observer_(event, nullptr);
    if (interrupted_ && !interrupt_ended_) return;
    if (unexpected_++ < 4)
      Report::get().fail("%s: decision from an engine not in use (code %u, MFAS %02x)", name_.c_str(), event.code,
                         event.mfas);
    return;
  }
  pending_.push_back(event);
  process();
}

void EventCheck::compare(const RtlEvent& event, const otn::JcEvent& model) {
  ++compared_;
  if (observer_) observer_(event, &model);
  if (event.disagree) ++disagreeing_;
  if (event.action != otn::kActionNone) ++nonzero_;
  if (event.action == otn::kActionDoublePositive) ++double_positive_;
  if (event.invalid) ++invalid_;
  if (model.mfas != model.mfas_received) ++mfas_hits_;

  // only decisions next to each other in the model's list make a pair
  if (last_position_ != UINT64_MAX && position_ == last_position_ + 1) ++pairs_[last_action_ & 3][event.action & 3];
  last_position_ = position_;
  last_action_ = event.action;
  if (sent_ != nullptr) {
    while (!sent_->empty() && sent_->front().frame < model.frame) sent_->pop();
    if (!sent_->empty() && sent_->front().frame == model.frame && sent_->front().code != model.code) ++changed_;
  }
}

void EventCheck::process() {
  bool located_now = false;
  while (!pending_.empty()) {
    const RtlEvent& event = pending_.front();
    if (state_ == kSearch) {
      bool found = false;
      for (uint64_t i = received_->end(); i > received_->first();) {
        --i;
        if ((*received_)[static_cast<size_t>(i - received_->first())].mfas == event.mfas) {
          position_ = i;
          found = true;
          break;
        }
      }
      // Frames sent before an interruption are still in the deskew buffers
      // when it ends, so decisions without a model match are skipped until
      // the first one is found again.
      if (!found) {
        if (observer_) observer_(event, nullptr);
        if (!interrupted_)
          Report::get().fail("%s: no model decision carries MFAS %02x (core cycle %llu)", name_.c_str(), event.mfas,
                             static_cast<unsigned long long>(event.cycle));
        pending_.pop_front();
        continue;
      }
      state_ = kLocked;
      located_now = true;
      ++segments_;
      compared_at_locate_ = compared_;
    }

    if (position_ >= received_->end()) break;
    const otn::JcEvent& model = (*received_)[static_cast<size_t>(position_ - received_->first())];
    bool same = event.code == model.code && event.action == model.action && event.disagree == model.disagree &&
                event.invalid == model.invalid && event.mfas == model.mfas;
    if (same) {
      compare(event, model);
      if ((located_now || end_on_match_) && interrupted_ && interrupt_ended_) interrupted_ = false;
      located_now = false;
      pending_.pop_front();
      ++position_;
      continue;
    }

    state_ = kSearch;
    if (interrupted_ && !located_now) continue;
    if (!(interrupted_ && !interrupt_ended_)) {
      Report::get().fail("%s: decision %llu differs (core cycle %llu): received code %u action %u disagree %u "
                         "invalid %u MFAS %02x, model code %u action %u disagree %u invalid %u MFAS %02x "
                         "(received byte %02x, frame %llu)",
                         name_.c_str(), static_cast<unsigned long long>(position_),
                         static_cast<unsigned long long>(event.cycle), event.code, event.action, event.disagree,
                         event.invalid, event.mfas, model.code, model.action, model.disagree, model.invalid,
                         model.mfas, model.mfas_received, static_cast<unsigned long long>(model.frame));
    }
    located_now = false;
    if (observer_) observer_(event, nullptr);
    pending_.pop_front();
  }
  trim();
}

void EventCheck::trim() {
  if (state_ == kLocked) {
    if (position_ > received_->first() + 4) received_->drop(static_cast<size_t>(position_ - 4 - received_->first()));
  } else if (received_->size() > kKeepSearching) {
    received_->drop(received_->size() - kKeepSearching);
  }
  if (sent_ != nullptr && sent_->size() > 2 * kKeepSearching) sent_->drop(sent_->size() - 2 * kKeepSearching);
}

bool EventCheck::finish(uint64_t min_events) {
  bool good = true;
  if (interrupted_) {
    Report::get().fail("%s: decisions not aligned again after %s", name_.c_str(), cause_.c_str());
    good = false;
  }
  if (compared_ < min_events) {
    Report::get().fail("%s: only %llu decisions compared, %llu required", name_.c_str(),
                       static_cast<unsigned long long>(compared_), static_cast<unsigned long long>(min_events));
    good = false;
  }
  return good;
}

}  // namespace tb
