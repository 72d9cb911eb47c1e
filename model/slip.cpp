#include "internal.h"

namespace otn {

using namespace detail;

namespace {

constexpr uint64_t kFasWord = 0xF6F6F6282828ull;
constexpr uint64_t kWindowMask = 0xFFFFFFFFFFFFull;
constexpr int kLossRun = 5;

}  // namespace

int32_t fold_slip(int64_t difference, int frame_bytes) {
  int64_t value = difference % frame_bytes;
  if (value < 0) value += frame_bytes;
  if (value >= frame_bytes / 2) value -= frame_bytes;
  return static_cast<int32_t>(value);
}

bool FrameReference::regain(int framer_position, int32_t* value) {
  bool slipped = valid_ && position_ != framer_position;
  if (slipped) *value = fold_slip(position_ - framer_position, frame_bytes_);
  set(framer_position);
  return slipped;
}

StreamFramer::StreamFramer(const Geometry& geometry)
    : frame_bytes_(geometry.frame_bytes()), reference_(geometry.frame_bytes()) {}

void StreamFramer::push(const uint8_t* bytes, size_t count) {
  for (size_t i = 0; i < count; ++i) byte(bytes[i]);
}

void StreamFramer::restart() {
  state_ = kSearch;
  window_ = 0;
  window_bytes_ = 0;
  reference_.drop();
}

void StreamFramer::byte(uint8_t value) {
  if (state_ == kSearch) {
    window_ = ((window_ << 8) | value) & kWindowMask;
    if (++window_bytes_ >= 6 && window_ == kFasWord) {
      state_ = kVerify;
      position_ = 6;
    }
    reference_.advance();
    return;
  }

  if (position_ == frame_bytes_) position_ = 0;
  int current = position_++;
  if (current < 6) {
    bool good = value == kFas[current];
    if (state_ == kVerify) {
      if (!good) {
        state_ = kSearch;
        window_ = value;
        window_bytes_ = 1;
      } else if (current == 5) {
        state_ = kInFrame;
        bad_run_ = 0;
        fas_bad_ = false;
        ++regains_;
        int32_t slip = 0;
        if (reference_.regain(current, &slip)) slips_.push({slip, true, frames_});
      }
    } else {
      fas_bad_ = fas_bad_ || !good;
      if (current == 5) {
        ++frames_;
        bad_run_ = fas_bad_ ? bad_run_ + 1 : 0;
        fas_bad_ = false;
        if (bad_run_ >= kLossRun) {
          state_ = kSearch;
          window_ = 0;
          window_bytes_ = 0;
          ++losses_;
        }
      }
    }
  }
  reference_.advance();
}

}  // namespace otn
