#include "ficon_model.hpp"

#include <algorithm>
#include <cstdio>
#include <sstream>

namespace ficon {

namespace {

bool bit(uint32_t word, int index) { return (word >> index) & 1u; }

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", value);
  return text;
}

std::string num(long long value) { return std::to_string(value); }

}  // namespace

const char* status_name(uint32_t code) {
  switch (code) {
    case ST_GOOD: return "good";
    case ST_UNIT_CHECK: return "unit_check";
    case ST_BUSY: return "busy";
    case ST_LINK_ERROR: return "link_error";
    case ST_ABORTED: return "aborted";
    case ST_PROTOCOL: return "protocol";
    case ST_CONTEXT: return "context";
    default: return "unknown";
  }
}

FiconModel::FiconModel(int variant, const Sizes& sizes)
    : variant_(variant), sizes_(sizes), devices_(variant == 1 ? 512 : 2048) {
  device_.resize(devices_);
  holding_.assign(sizes_.slices, 0);
  window_holder_.assign(sizes_.slices, std::vector<int>(sizes_.windows, -1));
  admission_.resize(sizes_.slices);
  context_open_.assign(sizes_.slices, 0);
  back_fresh_.assign(sizes_.slices, false);
  slice_back_down_.assign(sizes_.slices, false);
}

bool FiconModel::fail(const std::string& text) {
  last_error_ = text;
  if (first_error_.empty()) first_error_ = text;
  return false;
}

bool FiconModel::input_error(const std::string& text) { return fail("input: " + text); }

std::string FiconModel::name(const Exchange& x) const {
  std::string text = "ox=" + hex(x.ox);
  if (x.rx >= 0) text += " rx=" + hex(x.rx);
  return text;
}

FiconModel::Ccw& FiconModel::ccw(Exchange& x, int k) {
  if (k >= static_cast<int>(x.ccws.size())) x.ccws.resize(k + 1);
  return x.ccws[k];
}

int FiconModel::rx_of(uint16_t ox) const {
  auto it = ox_current_.find(ox);
  return it == ox_current_.end() ? -1 : exchanges_[it->second].rx;
}

FiconModel::Exchange* FiconModel::by_rx(int rx) {
  if (rx < 0 || rx > 0xFFF) return nullptr;
  auto it = rx_current_.find(rx);
  return it == rx_current_.end() ? nullptr : &exchanges_[it->second];
}

bool FiconModel::ended_early(const Exchange& x) const {
  if (x.front_lost || x.back_lost) return true;
  if (x.status_seen && x.status_code != ST_GOOD) return true;
  for (const Ending& e : x.endings)
    if (e.code != ST_GOOD) return true;
  return false;
}

bool FiconModel::skippable(const Exchange& x) const { return x.status_seen || ended_early(x); }

bool FiconModel::context_pending(const Exchange& x) const {
  for (const Ending& e : x.endings)
    if (e.code == ST_CONTEXT) return true;
  return false;
}

// CONTEXT ERRORS
void FiconModel::context_error(int slice, uint32_t store) {
  if (slice < 0 || slice >= sizes_.slices) return;
  context_open_[slice] = store;
  for (Exchange& x : exchanges_)
    if (x.slice == slice && !x.status_seen) add_ending(x, ST_CONTEXT, -1, CONTEXT_SENSE | store);
  if (store == 0x01)
    for (int d = slice; d < devices_; d += sizes_.slices) device_[d].sequence_free = true;
}

void FiconModel::context_exchange(uint16_t ox, uint32_t store) {
  auto it = ox_current_.find(ox);
  if (it == ox_current_.end()) return;
  Exchange& x = exchanges_[it->second];
  if (!x.status_seen) add_ending(x, ST_CONTEXT, -1, CONTEXT_SENSE | store);
}

void FiconModel::context_done(int slice) {
  if (slice >= 0 && slice < sizes_.slices) context_open_[slice] = 0;
}

bool FiconModel::holds_window(const Exchange& x) const {
  return x.window >= 0 && !x.window_released && !x.status_seen && x.endings.empty() &&
         !x.front_lost && !x.back_lost;
}

void FiconModel::add_ending(Exchange& x, uint32_t code, int k, uint32_t sense) {
  if (x.sealed) return;
  for (const Ending& e : x.endings)
    if (e.code == code) return;
  x.endings.push_back({code, k, sense});
}

void FiconModel::update_holding(Exchange& x) {
  bool hold = !(x.status_seen && (x.outstanding == 0 || x.status_code == ST_BUSY));
  if (hold == x.holding) return;
  holding_[x.slice] += hold ? 1 : -1;
  x.holding = hold;
}

// The engine ends every exchange it holds at a back-end loss, and every exchange whose FIRST
// command reaches its slice while the link is down, with ST_LINK_ERROR. None of its CCWs is
// dispatched after the link returns, and it gets no other status.
void FiconModel::back_seal(Exchange& x) {
  add_ending(x, ST_LINK_ERROR, -1, 0);
  x.back_lost = true;
  x.sealed = true;
  x.credit_need_waived = true;
}

int FiconModel::occupancy_bound(int slice) const { return holding_[slice] + sizes_.ack_slack; }

// A CCW made ready while the back-end link is down may go into the dead link before the engine
// detects the loss. Its record never reaches the pins, so allow the link error and drop the credit
// bound that the lost dispatch raised.
void FiconModel::ready_for_dispatch(Exchange& x) {
  if (back_up_ || x.status_seen) return;
  add_ending(x, ST_LINK_ERROR, -1, 0);
  x.credit_need_waived = true;
}

void FiconModel::push_queue(Device& device, int index, int k, bool retry) {
  device.queue.push_back({index, k, retry, false, device.pushed++});
}

// RESEQUENCER
void FiconModel::advance(int index) {
  Exchange& x = exchanges_[index];
  Device& device = device_[x.device];
  while (x.chain_end < 0 || x.next_k <= x.chain_end) {
    int k = x.next_k;
    Ccw& c = ccw(x, k);
    if (!x.next_is_dh) {
      if (!c.sent) break;
      if (!delivery_watched_ && !(k == 0 && x.floating)) push_queue(device, index, k, false);
      if (k == x.chain_end) x.window_released = true;
      if (c.dh) {
        x.next_is_dh = true;
        continue;
      }
      ready_for_dispatch(x);
    } else {
      if (!c.dh_sent) break;
      x.next_is_dh = false;
      ready_for_dispatch(x);
    }
    x.next_k = k + 1;
  }
}

// INBOUND IUS
bool FiconModel::channel_iu(const uint32_t* w, int bytes) {
  if (!front_up_) return input_error("channel IU while the front link is down");
  if (front_watched_) in_flight_.push_back({std::vector<uint32_t>(w, w + (std::min(bytes, 40) + 3) / 4), bytes, losses_});
  switch (w[0] >> 28) {
    case IU_CMD: return cmd_iu(w, bytes);
    case IU_DATAHDR: return datahdr_iu(w, bytes);
    case IU_CONTROL: return control_iu(w, bytes);
    default: return input_error("inbound IU type " + hex(w[0] >> 28));
  }
}

bool FiconModel::cmd_iu(const uint32_t* w, int bytes) {
  if (bytes != 40) return input_error("command IU of " + num(bytes) + " bytes");
  bool first = bit(w[0], IUF_FIRST);
  bool retry = bit(w[0], IUF_RETRY);
  int k = (w[0] >> 8) & 0xFFFF;
  uint32_t window = w[0] & CMD_WINDOW_MASK;
  uint16_t ox = w[1] >> 16;
  uint32_t rx = w[1] & 0xFFFF;
  uint16_t dev = w[2] >> 16;
  bool cc = bit(w[3], CCWF_CC);
  bool dh = bit(w[3], CCWF_DH);

  // First command
  if (first) {
    if (retry || k != 0 || rx != RXID_NONE)
      return input_error("FIRST command needs k 0, RX_ID 16'hFFFF and RETRY clear");
    if (dev >= devices_) return input_error("device " + num(dev) + " out of range");
    // An exchange lost silently with the front link owes nothing, so its OX_ID is free again
    auto open = ox_current_.find(ox);
    if (open != ox_current_.end()) {
      const Exchange& old = exchanges_[open->second];
      if (!old.status_seen && !(old.front_lost && !old.engine_seen))
        return input_error("OX_ID " + hex(ox) + " is already open");
    }

    Exchange x;
    x.ox = ox;
    x.device = dev;
    x.slice = dev % sizes_.slices;
    int bound = occupancy_bound(x.slice);
    x.floating = bound >= sizes_.slots;
    x.busy_allowed = bound >= sizes_.slots + sizes_.park;
    // With the delivery tap CCW 0 joins its device queue when it is delivered, and a busy
    // status needs a full park, so as many earlier FIRST commands of the slice not yet
    // delivered as the park holds.
    if (delivery_watched_) {
      x.floating = false;
      x.admission_ahead = waiting_admission(x.slice);
      x.busy_allowed = x.admission_ahead >= sizes_.park;
    }
    x.first_cc = cc;
    x.holding = true;
    holding_[x.slice]++;
    if (!cc) x.chain_end = 0;
    Ccw& c = ccw(x, 0);
    c.sent = true;
    c.word3 = w[3];
    c.buffer = w[4];
    c.cc = cc;
    c.dh = dh;

    int index = static_cast<int>(exchanges_.size());
    Device& device = device_[dev];
    if (x.floating) x.queue_mark = device.pushed;
    device.first_order.push_back(index);
    admission_[x.slice].push_back(index);
    exchanges_.push_back(std::move(x));
    ox_current_[ox] = index;
    ox_history_[ox].push_back(index);
    if (dh) first_dh_waiting_.push_back(index);
    if (context_open_[exchanges_[index].slice] != 0)
      add_ending(exchanges_[index], ST_CONTEXT, -1, CONTEXT_SENSE | context_open_[exchanges_[index].slice]);
    ccws_++;

    // A FIRST command that reaches its slice while the slice knows the back-end link to be
    // down is ended with link error. At the pins that is any FIRST sent while the link is down
    // or after its return until the slice's first record, and the delivery tap decides it.
    Exchange& added = exchanges_[index];
    if (!back_up_ || back_fresh_[added.slice]) add_ending(added, ST_LINK_ERROR, -1, 0);
    advance(index);
    return true;
  }

  // IUs the engine drops are accepted here and can never be dispatched
  Exchange* found = by_rx(static_cast<int>(rx));
  if (!found || found->ox != ox || found->device != dev) return true;
  Exchange& x = *found;
  int index = static_cast<int>(found - exchanges_.data());
  if (x.status_seen || x.front_lost) return true;

  // Retried command
  if (retry) {
    Ccw& c = ccw(x, k);
    if (c.resend_allowed == 0 || x.retry_pending >= 0) {
      add_ending(x, ST_PROTOCOL, k, 0);
      return true;
    }
    c.resend_allowed--;
    c.retry_sent++;
    c.retry_word3 = w[3];
    c.retry_buffer = w[4];
    x.retry_pending = k;
    if (!delivery_watched_) push_queue(device_[x.device], index, k, true);
    ready_for_dispatch(x);
    return true;
  }

  // Credited command
  if (x.window < 0 || window != static_cast<uint32_t>(x.window) || k >= x.limit) return true;
  Ccw& c = ccw(x, k);
  if (c.sent) return input_error("command for CCW " + num(k) + " of " + name(x) + " sent twice");
  if (x.chain_end >= 0 && k > x.chain_end)
    return input_error("command for CCW " + num(k) + " after the chain-end CCW of " + name(x));
  c.sent = true;
  c.word3 = w[3];
  c.buffer = w[4];
  c.window = window;
  c.cc = cc;
  c.dh = dh;
  if (!cc) x.chain_end = k;
  ccws_++;
  advance(index);
  return true;
}

bool FiconModel::datahdr_iu(const uint32_t* w, int bytes) {
  if (bytes != 8) return input_error("data-header IU of " + num(bytes) + " bytes");
  uint32_t window = (w[0] >> DH_WINDOW_SHIFT) & DH_WINDOW_MASK;
  int rx = (w[0] >> DH_RX_SHIFT) & DH_RX_MASK;
  int k_low = w[0] & DH_K_MASK;

  // First data header, sent before the channel knows the RX_ID
  Exchange* bound = by_rx(rx);
  bool bound_waits = bound && !bound->ccws.empty() && bound->ccws[0].dh && !bound->ccws[0].dh_sent;
  int index = -1;
  int k = -1;
  if (rx == 0xFFF && k_low == 0 && !bound_waits) {
    while (!first_dh_waiting_.empty()) {
      const Exchange& x = exchanges_[first_dh_waiting_.front()];
      if (!x.ccws[0].dh_sent && !x.status_seen && !x.front_lost) break;
      first_dh_waiting_.pop_front();
    }
    if (first_dh_waiting_.empty()) return true;
    index = first_dh_waiting_.front();
    k = 0;
  } else {
    if (!bound) return true;
    index = static_cast<int>(bound - exchanges_.data());
    k = bound->next_k + ((k_low - bound->next_k) & DH_K_MASK);
  }

  // It may come before its command, within the same credit
  Exchange& x = exchanges_[index];
  if (x.status_seen || x.front_lost) return true;
  if (k > 0 && (x.window < 0 || window != static_cast<uint32_t>(x.window) || k >= x.limit)) return true;
  if (k == 0 && window != 0) return true;
  Ccw& c = ccw(x, k);
  if (c.dh_sent || (c.sent && !c.dh)) return true;
  c.dh_sent = true;
  c.dh_buffer = w[1];
  advance(index);
  return true;
}

bool FiconModel::control_iu(const uint32_t* w, int bytes) {
  if (bytes != 8) return input_error("control IU of " + num(bytes) + " bytes");
  if (((w[0] >> 24) & 0xF) != CTL_ABORT) return true;
  uint16_t ox = w[1] >> 16;
  Exchange* x = by_rx(static_cast<int>(w[1] & 0xFFFF));
  if (!x || x->ox != ox || x->status_seen) return true;
  add_ending(*x, ST_ABORTED, -1, 0);
  return true;
}

// EXCHANGE LOOKUP FOR OUTPUTS
int FiconModel::find_output_exchange(uint16_t ox, uint32_t rx, std::string& why) {
  auto it = ox_history_.find(ox);
  if (it == ox_history_.end()) {
    why = "names OX_ID " + hex(ox) + ", which the channel never opened";
    return -1;
  }
  const std::vector<int>& list = it->second;
  for (auto i = list.rbegin(); i != list.rend(); ++i)
    if (exchanges_[*i].rx == static_cast<int>(rx) && !exchanges_[*i].status_seen) return *i;
  for (auto i = list.rbegin(); i != list.rend(); ++i)
    if (exchanges_[*i].rx < 0) return *i;
  for (auto i = list.rbegin(); i != list.rend(); ++i)
    if (exchanges_[*i].rx == static_cast<int>(rx)) return *i;
  why = "has RX_ID " + hex(rx) + ", but ox=" + hex(ox) + " has RX_ID " +
        hex(exchanges_[list.back()].rx);
  return -1;
}

bool FiconModel::bind_rx(int index, int rx, const std::string& what, bool output) {
  Exchange& x = exchanges_[index];
  if (x.rx == rx) {
    if (output) x.engine_seen = true;
    return true;
  }
  if (rx > 0xFFF) return fail(what + ": RX_ID " + hex(rx) + " is wider than {slice, slot}");
  if ((rx >> 10) != x.slice)
    return fail(what + ": RX_ID " + hex(rx) + " is not a slot of slice " + num(x.slice) +
                ", which owns device " + num(x.device));
  auto it = rx_current_.find(rx);
  if (it != rx_current_.end() && it->second != index) {
    const Exchange& old = exchanges_[it->second];
    if (!old.status_seen || old.outstanding > 0)
      return fail(what + ": slot reused while " + name(old) + " still holds it");
    if (front_watched_ && old.status_code != ST_BUSY && !old.acked)
      return fail(what + ": slot reused before ft_ack took the latest status of " + name(old) +
                  " with its count (" + num(old.status_count) + ")");
  }
  x.rx = rx;
  rx_current_[rx] = index;
  rx_history_[rx].push_back(index);
  if (output) x.engine_seen = true;
  return true;
}

// BACK-END RECORDS
bool FiconModel::backend_record(const uint32_t* w) {
  if (!back_up_) return input_error("record while the back-end link is down");
  uint32_t type = w[0] >> 28;
  uint16_t ox = w[4] >> 16;
  int rx = w[0] & 0xFFF;
  std::string what = type == REC_ABORT ? "abort record" : "dispatch";
  if (type != REC_DISPATCH && type != REC_ABORT)
    return fail("record type " + hex(type) + " is neither dispatch nor abort");

  std::string why;
  int index = find_output_exchange(ox, rx, why);
  if (index < 0) return fail(what + " " + why);
  if (!bind_rx(index, rx, what + " ox=" + hex(ox))) return false;
  Exchange& x = exchanges_[index];
  uint16_t dev = w[1] >> 16;
  if (dev != x.device)
    return fail(what + " " + name(x) + ": word 1 device " + num(dev) + ", expected " +
                num(x.device));
  bool ok = type == REC_ABORT ? abort_record(index, w) : dispatch_record(index, w);
  if (ok && backend_watched_) backend_arrival(index, w);
  // The slice made this record after it learnt of the return, and so after every FIRST command
  // it refused.
  back_fresh_[x.slice] = false;
  return ok;
}

bool FiconModel::dispatch_record(int index, const uint32_t* w) {
  Exchange& x = exchanges_[index];
  int k = w[1] & 0xFFFF;
  bool retry = bit(w[0], RECF_RETRY);
  std::string what = "dispatch " + name(x) + " k=" + num(k) + (retry ? " retry" : "");

  // Exchange state
  if (x.abort_record) return fail(what + ": dispatch after its abort record");
  if (x.back_lost) return fail(what + ": dispatch after a back-end link loss ended the exchange");
  if (x.status_seen && x.status_code == ST_GOOD)
    return fail(what + ": dispatch after its ending status");
  if (k >= static_cast<int>(x.ccws.size()) || !x.ccws[k].sent)
    return fail(what + ": CCW not sent by the channel");
  Ccw& c = x.ccws[k];
  Device& device = device_[x.device];

  // Chain and device order
  uint32_t expect_word2, expect_word3;
  if (!retry) {
    if (c.first_dispatched) return fail(what + ": dispatched twice without RETRY");
    if (x.first_dispatched != k)
      return fail(what + ": first dispatch out of chain order (CCW " + num(x.first_dispatched) +
                  " not yet dispatched)");
    if (c.dh && !c.dh_sent) return fail(what + ": dispatched before its data header");
    if (delivery_watched_ && !c.delivered)
      return fail(what + ": dispatched before its command reached the slice");
    if (delivery_watched_ && c.dh && !c.dh_delivered && k > 0)
      return fail(what + ": dispatched before its data header reached the slice");
    expect_word2 = c.word3;
    expect_word3 = c.dh ? c.dh_buffer : c.buffer;
  } else {
    if (c.retry_sent <= c.retry_dispatched)
      return fail(what + ": retry dispatch without a re-sent command");
    if (delivery_watched_ && x.retry_delivered != k)
      return fail(what + ": retry dispatched before the re-sent command reached the slice");
    expect_word2 = c.retry_word3;
    expect_word3 = c.retry_buffer;
  }

  // A parked CCW 0 joins its device queue at admission, which is after every CCW
  // delivered before its FIRST command arrived
  if (k == 0 && x.floating && !retry) {
    auto& queue = device.queue;
    for (QueueEntry& e : queue) {
      if (e.done || e.serial >= x.queue_mark) continue;
      const Exchange& y = exchanges_[e.exchange];
      if (!skippable(y))
        return fail(what + ": parked CCW 0 passes a CCW of device " + num(x.device) +
                    " delivered before its FIRST command (" + name(y) + " k=" + num(e.k) +
                    (e.retry ? " retry" : "") + ")");
      e.done = true;
    }
    while (!queue.empty() && queue.front().done) queue.pop_front();
  } else {
    auto& queue = device.queue;
    size_t position = queue.size();
    for (size_t i = 0; i < queue.size(); ++i) {
      const QueueEntry& e = queue[i];
      if (e.exchange == index && e.k == k && e.retry == retry && !e.done) {
        position = i;
        break;
      }
    }
    if (position == queue.size())
      return fail(what + ": CCW was freed when a later CCW of device " + num(x.device) +
                  " passed it");
    if (!retry) {
      for (size_t i = 0; i < position; ++i) {
        const QueueEntry& e = queue[i];
        if (e.done) continue;
        const Exchange& y = exchanges_[e.exchange];
        if (skippable(y)) continue;
        if (delivery_watched_)
          return fail(what + ": passes a CCW of device " + num(x.device) +
                      " delivered to the slice before it (" + name(y) + " k=" + num(e.k) +
                      (e.retry ? " retry" : "") + ")");
        return fail(what + ": passes an earlier CCW of device " + num(x.device) + " (" +
                    name(y) + " k=" + num(e.k) + (e.retry ? " retry" : "") + ")");
      }
      for (size_t i = 0; i < position; ++i) queue[i].done = true;
    }
    queue[position].done = true;
    while (!queue.empty() && queue.front().done) queue.pop_front();
  }
  if (k == 0 && !retry && !check_first_order(index, what)) return false;

  // Fields
  uint32_t flags = (w[0] >> 24) & 0xF;
  if ((flags & ~1u) != 0 || ((w[0] >> 12) & 0xFFF) != 0)
    return fail(what + ": word 0 reserved bits set (" + hex(w[0]) + ")");
  if (w[2] != expect_word2)
    return fail(what + ": word 2 (CCW word) is " + hex(w[2]) + ", expected " + hex(expect_word2));
  if (w[3] != expect_word3)
    return fail(what + ": word 3 (buffer) is " + hex(w[3]) + ", expected " + hex(expect_word3));
  if ((w[4] & 0xFFFF) != 0) return fail(what + ": word 4 reserved bits set (" + hex(w[4]) + ")");
  if (w[5] != device.sequence && !(device.epoch < back_epoch_ && w[5] > device.sequence) &&
      !device.sequence_free)
    return fail(what + ": word 5 (device sequence) is " + num(w[5]) + ", expected " +
                num(device.sequence));
  if (w[6] != 0) return fail(what + ": word 6 is " + hex(w[6]) + ", expected 0");
  device.sequence = w[5] + 1;
  device.epoch = back_epoch_;
  device.sequence_free = false;

  // Counts
  if (x.status_seen) x.dispatch_after_status = true;
  c.dispatches++;
  c.outstanding++;
  x.outstanding++;
  if (retry) {
    c.retry_dispatched++;
    if (x.retry_holds > 0) x.retry_holds--;
    if (x.retry_pending == k) x.retry_pending = -1;
    if (x.retry_delivered == k) x.retry_delivered = -1;
  } else {
    c.first_dispatched = true;
    x.first_dispatched++;
  }
  dispatches_++;
  update_holding(x);
  return true;
}

// First CCWs of one device leave in the arrival order of their FIRST commands, because
// admission and the park are FIFOs per slice. An exchange passed here may have been
// refused busy or freed, and can never dispatch its CCW 0 afterwards.
bool FiconModel::check_first_order(int index, const std::string& what) {
  Exchange& x = exchanges_[index];
  Device& device = device_[x.device];
  if (x.first_passed)
    return fail(what + ": CCW 0 dispatched after a later FIRST command of device " +
                num(x.device) + " had its CCW 0 dispatched");
  auto& order = device.first_order;
  auto position = std::find(order.begin(), order.end(), index);
  for (auto it = order.begin(); it != position && it != order.end(); ++it) {
    Exchange& y = exchanges_[*it];
    if (y.ccws[0].first_dispatched) continue;
    if (!skippable(y) && !y.busy_allowed)
      return fail(what + ": CCW 0 passes the CCW 0 of " + name(y) +
                  ", whose FIRST command arrived earlier on device " + num(x.device));
    y.first_passed = true;
  }
  if (position != order.end()) order.erase(position);
  while (!order.empty() && exchanges_[order.front()].first_passed) order.pop_front();
  return true;
}

bool FiconModel::abort_record(int index, const uint32_t* w) {
  Exchange& x = exchanges_[index];
  std::string what = "abort record " + name(x);
  if (((w[0] >> 12) & 0xFFFF) != 0 || (w[1] & 0xFFFF) != 0 || (w[4] & 0xFFFF) != 0)
    return fail(what + ": reserved bits set in words 0, 1 or 4");
  for (int i : {2, 3, 5, 6, 7})
    if (w[i] != 0) return fail(what + ": word " + num(i) + " is " + hex(w[i]) + ", expected 0");
  if (x.abort_record) return fail(what + ": second abort record");
  if (x.back_lost) return fail(what + ": abort record after a back-end link loss cleared the exchange");
  if (!ended_early(x)) return fail(what + ": abort record for an exchange that has not ended");
  bool any = false;
  for (const Ccw& c : x.ccws) any = any || c.dispatches > 0;
  if (!any) return fail(what + ": abort record for an exchange with no CCW dispatched");
  x.abort_record = true;
  x.dispatch_after_status = false;
  return true;
}

// DELIVERY TAP
// An op as it enters its slice. First commands of a slice are admitted in the arrival
// order of their FIRST commands, parked ones included, and the IUs of an exchange are
// delivered in chain order (command k, its data header, command k + 1). Each command
// joins its device queue here, so dispatches are then checked against delivered order.
int FiconModel::waiting_admission(int slice) const {
  int count = 0;
  for (int index : admission_[slice]) {
    const Exchange& y = exchanges_[index];
    if (!y.admitted && !y.admission_passed && !y.status_seen) count++;
  }
  return count;
}

bool FiconModel::slice_op(const uint32_t* w) {
  if (!delivery_watched_) return input_error("delivery reported without watch_delivery");
  uint32_t kind = w[0] >> 28;
  if (kind == OP_BACK_LOSS || kind == OP_BACK_UP) return slice_back_op(w);
  if (kind != OP_CMD && kind != OP_DATAHDR) return true;
  bool first = bit(w[0], 27);
  bool retry = bit(w[0], 26);
  int rx = w[0] & 0xFFF;
  int k = w[1] & 0xFFFF;
  std::string what = std::string(kind == OP_CMD ? "delivery of command" : "delivery of data header") +
                     " rx=" + hex(rx) + " ox=" + hex(w[1] >> 16) + " k=" + num(k);
  if (kind == OP_CMD && first) return deliver_first(w, what);

  // Ops for an exchange the slice no longer holds are dropped there
  Exchange* found = by_rx(rx);
  if (!found || found->status_seen || context_pending(*found)) return true;
  if (found->ox != (w[1] >> 16)) return true;
  Exchange& x = *found;
  int index = static_cast<int>(found - exchanges_.data());
  if (kind == OP_CMD) return deliver_command(x, index, k, retry, w, what);
  return deliver_datahdr(x, k & DH_K_MASK, w, what);
}

// The slice ends every exchange it holds at its back-end loss op, so each one admitted and
// without a status is sealed here. It ends every FIRST command admitted after it until the
// return op.
bool FiconModel::slice_back_op(const uint32_t* w) {
  int slice = (w[0] >> 10) & 0x3;
  bool loss = (w[0] >> 28) == OP_BACK_LOSS;
  if (slice >= sizes_.slices) return fail("back-end link op for slice " + num(slice));
  slice_back_down_[slice] = loss;
  if (!loss) return true;
  for (Exchange& x : exchanges_)
    if (x.slice == slice && x.admitted && !x.status_seen) back_seal(x);
  return true;
}

bool FiconModel::deliver_first(const uint32_t* w, const std::string& what) {
  int rx = w[0] & 0xFFF;
  int slice = rx >> 10;
  uint16_t ox = w[1] >> 16;
  uint16_t dev = w[2] >> 16;
  if (slice >= sizes_.slices) return fail(what + ": RX_ID is not a slot of any slice");
  // An OX_ID may be open again after a busy status or a silent loss, so those are passed over
  auto& order = admission_[slice];
  auto position = order.begin();
  for (; position != order.end(); ++position) {
    const Exchange& y = exchanges_[*position];
    if (y.ox != ox || y.device != dev || y.status_seen) continue;
    if (y.front_lost && ox_current_[ox] != *position) continue;
    break;
  }
  if (position == order.end()) {
    auto history = ox_history_.find(ox);
    if (history != ox_history_.end())
      for (int index : history->second)
        if (exchanges_[index].admission_passed && !exchanges_[index].admitted)
          return fail(what + ": FIRST command admitted after a later FIRST command of slice " +
                      num(slice) + " was admitted");
    return fail(what + ": FIRST command that the channel did not send to slice " + num(slice));
  }

  // Earlier FIRST commands of the slice may be left behind only if refused busy or ended
  for (auto it = order.begin(); it != position; ++it) {
    Exchange& y = exchanges_[*it];
    if (!skippable(y) && !y.busy_allowed)
      return fail(what + ": FIRST command admitted ahead of " + name(y) +
                  ", whose FIRST command arrived earlier on slice " + num(slice));
    y.admission_passed = true;
  }
  int index = *position;
  order.erase(order.begin(), position + 1);

  Exchange& x = exchanges_[index];
  if (!bind_rx(index, rx, what, false)) return false;
  Ccw& c = ccw(x, 0);
  if (w[3] != c.word3 || w[4] != c.buffer)
    return fail(what + ": CCW word " + hex(w[3]) + " or buffer " + hex(w[4]) +
                " differs from the FIRST command");
  x.admitted = true;
  if (slice_back_down_[slice]) back_seal(x);
  return deliver_command(x, index, 0, false, w, what);
}

bool FiconModel::deliver_command(Exchange& x, int index, int k, bool retry, const uint32_t* w,
                                 const std::string& what) {
  Device& device = device_[x.device];
  if (retry) {
    if (x.retry_pending != k || x.retry_delivered == k) {
      if (ended_early(x)) return true;
      return fail(what + ": retried command that the channel did not re-send");
    }
    Ccw& c = ccw(x, k);
    if (w[3] != c.retry_word3 || w[4] != c.retry_buffer)
      return fail(what + ": CCW word or buffer differs from the re-sent command");
    x.retry_delivered = k;
    push_queue(device, index, k, true);
    ready_for_dispatch(x);
    return true;
  }

  if (x.deliver_dh || x.deliver_k != k) {
    if (ended_early(x)) return true;
    return fail(what + ": command out of chain order (next is " +
                (x.deliver_dh ? "the data header of CCW " : "the command of CCW ") +
                num(x.deliver_k) + ")");
  }
  Ccw& c = ccw(x, k);
  if (!c.sent) return fail(what + ": command that the channel did not send within its credit");
  if (k > 0 && (w[3] != c.word3 || w[4] != c.buffer))
    return fail(what + ": CCW word or buffer differs from the command IU");
  c.delivered = true;
  push_queue(device, index, k, false);
  if (c.dh && !c.dh_delivered) {
    x.deliver_dh = true;
  } else {
    x.deliver_k = k + 1;
    ready_for_dispatch(x);
  }
  return true;
}

// A data header op carries k modulo 2048 when it bypasses the reorder buffer
bool FiconModel::deliver_datahdr(Exchange& x, int k_low, const uint32_t* w, const std::string& what) {
  int k = x.deliver_k + ((k_low - x.deliver_k) & DH_K_MASK);
  if (!x.deliver_dh || k != x.deliver_k) {
    bool behind = k_low != (x.deliver_k & DH_K_MASK) && ((x.deliver_k - k_low) & DH_K_MASK) < 0x400;
    if (behind || ended_early(x)) return true;
    if (k < static_cast<int>(x.ccws.size()) && x.ccws[k].sent && !x.ccws[k].dh) return true;
    return fail(what + ": data header out of chain order (next is " +
                (x.deliver_dh ? "the data header of CCW " : "the command of CCW ") +
                num(x.deliver_k) + ")");
  }
  Ccw& c = ccw(x, k);
  if (!c.dh_sent) return fail(what + ": data header that the channel did not send within its credit");
  if (w[4] != c.dh_buffer)
    return fail(what + ": buffer " + hex(w[4]) + " differs from the data header's " + hex(c.dh_buffer));
  c.dh_delivered = true;
  x.deliver_dh = false;
  x.deliver_k = k + 1;
  ready_for_dispatch(x);
  return true;
}

// DISPATCH TAP
// A record as the slice forms it, before any FIFO or link. Only first dispatches count,
// and the pins still check every field.
bool FiconModel::engine_record(const uint32_t* w) {
  if ((w[0] >> 28) != REC_DISPATCH || bit(w[0], RECF_RETRY)) return true;
  uint16_t ox = w[4] >> 16;
  int rx = w[0] & 0xFFF;
  int k = w[1] & 0xFFFF;
  std::string why;
  int index = find_output_exchange(ox, static_cast<uint32_t>(rx), why);
  if (index < 0) return true;
  Exchange& x = exchanges_[index];
  x.engine_dispatched = std::max(x.engine_dispatched, k + 1);
  return true;
}

// BACK-END ORDER
// The back-end runs each device's records in arrival order. A CS_RETRY holds the later
// CCWs of the exchange (tape: of the device) until the re-sent CCW has run, and a
// CS_ERROR holds them until the abort record. The abort record completes the exchange's
// unexecuted CCWs as aborted and releases the rest.
bool FiconModel::backend_held(const BackendDevice& device, const BackendEntry& entry) const {
  const Exchange& x = exchanges_[entry.exchange];
  if (x.backend_aborted) return false;
  if (device.hold_owner >= 0)
    return !(entry.exchange == device.hold_owner && !device.hold_error && entry.retry &&
             entry.k == device.hold_k);
  if (x.backend_error_hold) return true;
  if (x.backend_retry_k >= 0) return !(entry.retry && entry.k == x.backend_retry_k);
  return false;
}

void FiconModel::backend_arrival(int index, const uint32_t* w) {
  Exchange& x = exchanges_[index];
  BackendDevice& device = backend_[x.device];
  if ((w[0] >> 28) == REC_DISPATCH) {
    device.queue.push_back({index, static_cast<int>(w[1] & 0xFFFF), bit(w[0], RECF_RETRY), false});
    return;
  }
  x.backend_aborted = true;
  x.backend_retry_k = -1;
  x.backend_error_hold = false;
  if (device.hold_owner == index) device.hold_owner = -1;
}

bool FiconModel::backend_execute(const uint32_t* w) {
  if (!backend_watched_) return input_error("back-end execution reported without watch_backend");
  if (!back_up_) return input_error("back-end execution while the back-end link is down");
  if ((w[0] >> 28) != CPL_TYPE) return input_error("completion type " + hex(w[0] >> 28));
  uint32_t cs = (w[0] >> 24) & 0xF;
  int rx = w[0] & 0xFFF;
  int dev = w[1] >> 16;
  int k = w[1] & 0xFFFF;
  std::string what = "back-end: completion rx=" + hex(rx) + " device " + num(dev) + " k=" + num(k);
  if (cs > CS_ABORTED) return input_error(what + ": completion status " + hex(cs));

  auto found = backend_.find(dev);
  if (found == backend_.end()) return fail(what + ": no record of the device is at the back-end");
  BackendDevice& device = found->second;
  auto& queue = device.queue;
  size_t position = 0;
  for (; position < queue.size(); ++position) {
    const BackendEntry& e = queue[position];
    if (!e.done && e.k == k && exchanges_[e.exchange].rx == rx) break;
  }
  if (position == queue.size()) return fail(what + ": no such record is at the back-end");
  BackendEntry& entry = queue[position];
  Exchange& x = exchanges_[entry.exchange];

  if (cs == CS_ABORTED) {
    if (!x.backend_aborted) return fail(what + ": CS_ABORTED before the exchange's abort record");
  } else {
    if (x.backend_aborted)
      return fail(what + ": executed after the abort record, which completes it as aborted");
    if (backend_held(device, entry)) {
      std::string holder = device.hold_owner >= 0 ? name(exchanges_[device.hold_owner]) : name(x);
      return fail(what + (entry.retry ? " retry" : "") + ": executed while held for " + holder);
    }
    for (size_t i = 0; i < position; ++i) {
      const BackendEntry& e = queue[i];
      if (e.done || backend_held(device, e)) continue;
      return fail(what + ": executed ahead of " + name(exchanges_[e.exchange]) + " k=" +
                  num(e.k) + (e.retry ? " retry" : "") + ", which arrived first");
    }
  }
  entry.done = true;
  int index = entry.exchange;
  int entry_k = entry.k;
  bool entry_retry = entry.retry;
  while (!queue.empty() && queue.front().done) queue.pop_front();

  // Holds
  if (entry_retry) {
    if (x.backend_retry_k == entry_k) x.backend_retry_k = -1;
    if (device.hold_owner == index && !device.hold_error && device.hold_k == entry_k)
      device.hold_owner = -1;
  }
  if (cs == CS_RETRY || cs == CS_ERROR) {
    if (variant_ == 1) {
      device.hold_owner = index;
      device.hold_k = k;
      device.hold_error = cs == CS_ERROR;
    } else if (cs == CS_RETRY) {
      x.backend_retry_k = k;
    } else {
      x.backend_error_hold = true;
    }
  }
  executed_.push_back({w[0], w[1], w[2]});
  return true;
}

// COMPLETIONS
bool FiconModel::backend_completion(const uint32_t* w) {
  if (!back_up_) return input_error("completion while the back-end link is down");
  if (backend_watched_) {
    std::string what = "back-end: completion " + hex(w[0]) + " " + hex(w[1]) + " " + hex(w[2]);
    if (executed_.empty()) return fail(what + " sent, but no CCW was executed or aborted for it");
    const std::vector<uint32_t>& next = executed_.front();
    if (next[0] != w[0] || next[1] != w[1] || next[2] != w[2])
      return fail(what + " sent out of execution order, expected " + hex(next[0]) + " " +
                  hex(next[1]) + " " + hex(next[2]));
    executed_.pop_front();
  }
  if ((w[0] >> 28) != CPL_TYPE) return input_error("completion type " + hex(w[0] >> 28));
  uint32_t cs = (w[0] >> 24) & 0xF;
  int rx = w[0] & 0xFFF;
  uint16_t dev = w[1] >> 16;
  int k = w[1] & 0xFFFF;
  std::string what = "completion rx=" + hex(rx) + " device " + num(dev) + " k=" + num(k);
  if (cs > CS_ABORTED) return input_error(what + ": completion status " + hex(cs));

  Exchange* found = nullptr;
  auto history = rx_history_.find(rx);
  if (history != rx_history_.end())
    for (auto i = history->second.rbegin(); i != history->second.rend() && !found; ++i) {
      Exchange& x = exchanges_[*i];
      if (x.device == dev && k < static_cast<int>(x.ccws.size()) && x.ccws[k].outstanding > 0)
        found = &x;
    }
  if (!found) return fail(what + ": completion for a CCW that is not at the back-end");
  Exchange& x = *found;
  Ccw& c = x.ccws[k];
  c.outstanding--;
  x.outstanding--;

  switch (cs) {
    case CS_OK:
      x.last_ok = std::max(x.last_ok, k);
      if (k == x.chain_end) add_ending(x, ST_GOOD, k, 0);
      break;
    case CS_ERROR:
      add_ending(x, ST_UNIT_CHECK, k, w[2]);
      x.error_hold = true;
      break;
    case CS_RETRY:
      c.retry_requests++;
      c.retry_iu_owed++;
      x.retry_holds++;
      break;
    default:
      if (!x.abort_record) return fail(what + ": aborted completion without an abort record");
      break;
  }
  update_holding(x);
  return true;
}

// OUTBOUND IUS
bool FiconModel::channel_outbound(const uint32_t* w, int bytes) {
  if (!front_up_) return input_error("outbound IU while the front link is down");
  uint32_t type = w[0] >> 28;
  int expect_bytes = type == IU_STATUS ? 16 : 8;
  if (type != IU_STATUS && type != IU_CREDIT && type != IU_RETRY)
    return fail("outbound IU type " + hex(type) + " is not status, credit or retry");
  if (bytes != expect_bytes)
    return fail("outbound IU of type " + hex(type) + " has " + num(bytes) + " bytes, expected " +
                num(expect_bytes));
  outbound_serial_++;
  if (type == IU_STATUS) return status_iu(w);
  return type == IU_CREDIT ? credit_iu(w) : retry_iu(w);
}

bool FiconModel::credit_iu(const uint32_t* w) {
  int limit = (w[0] >> 8) & 0xFFFF;
  uint32_t window = w[0] & 0xFF;
  uint16_t ox = w[1] >> 16;
  uint32_t rx = w[1] & 0xFFFF;
  std::string why;
  int index = find_output_exchange(ox, rx, why);
  if (index < 0) return fail("credit " + why);
  std::string what = "credit ox=" + hex(ox) + " L=" + num(limit);
  if (!bind_rx(index, static_cast<int>(rx), what)) return false;
  Exchange& x = exchanges_[index];
  what = "credit " + name(x) + " L=" + num(limit);

  if (((w[0] >> 24) & 0xF) != 0) return fail(what + ": word 0 bits 27..24 set");
  if (x.status_seen) return fail(what + ": credit after the exchange's status");
  if (front_watched_ && x.front_lost)
    return fail(what + ": credit of an exchange open at a front link loss, which must stay quiet");
  if (!x.first_cc) return fail(what + ": credit for an exchange whose first CCW has CC clear");
  if (window >= static_cast<uint32_t>(sizes_.windows))
    return fail(what + ": credit window " + num(window) + " out of range");

  // Window and limit
  if (x.window < 0) {
    int holder = window_holder_[x.slice][window];
    if (holder >= 0 && holder != index && holds_window(exchanges_[holder]))
      return fail(what + ": credit window " + num(window) + " of slice " + num(x.slice) +
                  " is still held by " + name(exchanges_[holder]));
    if (limit < sizes_.window)
      return fail(what + ": first credit limit below W (" + num(sizes_.window) + ")");
    window_holder_[x.slice][window] = index;
    x.window = static_cast<int>(window);
  } else {
    if (static_cast<int>(window) != x.window)
      return fail(what + ": credit window changed from " + num(x.window) + " to " + num(window));
    if (limit <= x.limit)
      return fail(what + ": credit limit not above the previous (" + num(x.limit) + ")");
    if (!x.front_lost && limit != x.limit + 1)
      return fail(what + ": credit limit not one above the previous (" + num(x.limit) + ")");
  }
  int need = limit - sizes_.window;
  if (x.chain_end >= 0 && need > x.chain_end)
    return fail(what + ": credit after the chain-end CCW was dispatched");
  if (need > x.next_k)
    return fail(what + ": credit limit above dispatched count + W (only " + num(x.next_k) +
                " CCWs could have been dispatched)");
  if (dispatch_watched_ && need > std::max(x.first_dispatched, x.engine_dispatched))
    return fail(what + ": credit ahead of its dispatch (" +
                num(std::max(x.first_dispatched, x.engine_dispatched)) +
                " CCWs dispatched inside the engine so far)");

  x.credit_need = std::max(x.credit_need, need);
  x.limit = limit;
  credits_++;
  return true;
}

bool FiconModel::retry_iu(const uint32_t* w) {
  int k = (w[0] >> 8) & 0xFFFF;
  uint16_t ox = w[1] >> 16;
  uint32_t rx = w[1] & 0xFFFF;
  std::string why;
  int index = find_output_exchange(ox, rx, why);
  if (index < 0) return fail("retry IU " + why);
  std::string what = "retry IU ox=" + hex(ox) + " k=" + num(k);
  if (!bind_rx(index, static_cast<int>(rx), what)) return false;
  Exchange& x = exchanges_[index];
  what = "retry IU " + name(x) + " k=" + num(k);

  if ((w[0] & 0x0F0000FF) != 0) return fail(what + ": reserved bits set in word 0");
  if (x.status_seen) return fail(what + ": retry IU after the exchange's status");
  if (front_watched_ && x.front_lost)
    return fail(what + ": retry IU of an exchange open at a front link loss, which must stay quiet");
  if (k >= static_cast<int>(x.ccws.size()) || x.ccws[k].retry_iu_owed == 0)
    return fail(what + ": retry IU without a CS_RETRY completion for CCW " + num(k));
  x.ccws[k].retry_iu_owed--;
  x.ccws[k].resend_allowed++;
  return true;
}

bool FiconModel::status_iu(const uint32_t* w) {
  uint32_t code = (w[0] >> 24) & 0xF;
  int k = (w[0] >> 8) & 0xFFFF;
  uint16_t ox = w[1] >> 16;
  uint32_t rx = w[1] & 0xFFFF;
  uint32_t sense = w[2];
  uint16_t dev = w[3] >> 16;
  std::string what = std::string("status ") + status_name(code) + " ox=" + hex(ox);
  statuses_++;
  if ((w[0] & 0xFF) != 0 || (w[3] & 0xFFFF) != 0)
    return fail(what + ": reserved bits set in word 0 or 3");
  if (code > ST_CONTEXT) return fail(what + ": status code " + hex(code) + " undefined");

  // Exchange
  int index = -1;
  if (rx == RXID_NONE) {
    auto it = ox_history_.find(ox);
    if (it != ox_history_.end())
      for (auto i = it->second.rbegin(); i != it->second.rend() && index < 0; ++i)
        if (exchanges_[*i].rx < 0) index = *i;
    if (index < 0)
      return fail(what + ": RX_ID 16'hFFFF but the exchange has a slot or was never opened");
    if (code != ST_BUSY && code != ST_LINK_ERROR && code != ST_CONTEXT)
      return fail(what + ": RX_ID 16'hFFFF in a status that is neither busy nor link error, nor context");
  } else {
    std::string why;
    index = find_output_exchange(ox, rx, why);
    if (index < 0) return fail(what + " " + why);
    if (!bind_rx(index, static_cast<int>(rx), what)) return false;
  }
  Exchange& x = exchanges_[index];
  what = std::string("status ") + status_name(code) + " " + name(x);
  if (dev != x.device)
    return fail(what + ": status device " + num(dev) + ", expected " + num(x.device));
  if (front_watched_ && !x.taken)
    return fail(what + ": status for an exchange whose FIRST command never crossed fr_iu");
  if (front_watched_ && x.park_lost)
    return fail(what + ": status after the park manager's status for the exchange was discarded or lost with the link");

  // Busy
  if (code == ST_BUSY) {
    if (x.status_seen) return fail(what + ": second status for the exchange");
    if (rx != RXID_NONE) return fail(what + ": busy status with an RX_ID");
    if (!x.busy_allowed && delivery_watched_)
      return fail(what + ": busy status while the slice had room (" + num(x.admission_ahead) +
                  " earlier FIRST commands waited for admission, the park holds " +
                  num(sizes_.park) + ")");
    if (!x.busy_allowed)
      return fail(what + ": busy status while the slice had room (at most " +
                  num(occupancy_bound(x.slice)) + " exchanges could hold its " +
                  num(sizes_.slots) + " slots and " + num(sizes_.park) + " park places)");
    if (k != 0 || sense != 0) return fail(what + ": busy status with a CCW index or sense");
    x.status_seen = true;
    x.status_code = code;
    x.status_serial = outbound_serial_;
    update_holding(x);
    return true;
  }

  // Allowed endings
  int bound = std::max(0, x.last_ok);
  if (x.status_seen) {
    if (!(x.resend_allowed && !x.resent && code == ST_LINK_ERROR))
      return fail(what + ": second status for the exchange");
    if (sense != 0) return fail(what + ": status sense " + hex(sense) + ", expected 0");
    if (k > std::max(bound, x.chain_end))
      return fail(what + ": status CCW index " + num(k) + " above the last CCW completed");
    x.resent = true;
    x.status_count = falls_;
    x.acked = false;
    return true;
  }
  if (rx == RXID_NONE && code == ST_LINK_ERROR && !x.front_lost)
    return fail(what + ": RX_ID 16'hFFFF in a link-error status of an exchange not open at a front link loss");
  if (front_watched_ && rx == RXID_NONE && code == ST_LINK_ERROR && x.first_count >= falls_)
    return fail(what + ": RX_ID 16'hFFFF in a link-error status of a FIRST command that crossed fr_iu with the current front count");
  if (rx == RXID_NONE && code == ST_CONTEXT && !context_pending(x))
    return fail(what + ": RX_ID 16'hFFFF in a context status of an exchange not ended by a context error");

  std::vector<Ending> allowed;
  if (x.front_lost)
    allowed.push_back({ST_LINK_ERROR, -1, 0});
  else
    allowed = x.endings;
  if (allowed.empty()) return fail(what + ": status for an exchange that has not ended");
  const Ending* match = nullptr;
  for (const Ending& e : allowed)
    if (e.code == code) match = &e;
  if (!match) {
    std::string list;
    for (const Ending& e : allowed) list += std::string(list.empty() ? "" : ", ") + status_name(e.code);
    return fail(what + ": status code not allowed here (allowed: " + list + ")");
  }
  if (match->k >= 0 && k != match->k)
    return fail(what + ": status CCW index " + num(k) + ", expected " + num(match->k));
  if (match->k < 0 && k > bound)
    return fail(what + ": status CCW index " + num(k) + " above the last CCW completed (" +
                num(bound) + ")");
  if (sense != match->sense)
    return fail(what + ": status sense " + hex(sense) + ", expected " + hex(match->sense));

  x.status_seen = true;
  x.status_code = code;
  x.status_serial = outbound_serial_;
  if (rx != RXID_NONE) {
    x.status_count = falls_;
    x.acked = false;
  }
  update_holding(x);
  return true;
}

// LINK EVENTS
void FiconModel::front_link(bool up) {
  if (up) {
    // The endpoint was held in reset through the outage, so IUs of before it are gone
    if (!front_up_)
      while (!in_flight_.empty() && in_flight_.front().losses < losses_) in_flight_.pop_front();
    front_up_ = true;
    return;
  }
  if (!front_up_) return;
  front_up_ = false;
  losses_++;
  for (Exchange& x : exchanges_) {
    if (x.park_made && !x.status_seen) x.park_lost = true;
    if (!x.status_seen) {
      x.front_lost = true;
    } else if (outbound_serial_ - x.status_serial < sizes_.ack_slack) {
      x.resend_allowed = true;
      x.resent = false;
    }
  }
}

void FiconModel::back_link(bool up) {
  if (up) {
    if (back_up_) return;
    back_up_ = true;
    back_fresh_.assign(sizes_.slices, true);
    return;
  }
  if (!back_up_) return;
  back_up_ = false;
  back_epoch_++;

  // Records and completions on the link are gone, and with them any need for an abort record
  backend_.clear();
  executed_.clear();
  for (Exchange& x : exchanges_) {
    x.backend_retry_k = -1;
    x.backend_error_hold = false;
    x.credit_need_waived = true;
    x.dispatch_after_status = false;
    x.error_hold = false;
    x.retry_holds = 0;
    // With the delivery tap the slice's loss op seals the exchanges it holds. Without it every
    // exchange is sealed here but one that may wait in the park, which can be admitted after
    // the return and run.
    if (!x.status_seen) {
      bool parked = x.floating && !x.engine_seen;
      if (delivery_watched_ || (parked && x.outstanding == 0))
        add_ending(x, ST_LINK_ERROR, -1, 0);
      else
        back_seal(x);
    }
    if (x.outstanding > 0) {
      for (Ccw& c : x.ccws) c.outstanding = 0;
      x.outstanding = 0;
    }
    update_holding(x);
  }
}

// FRONT TAP
// IUs reach fr_iu in the order the channel sent them. At a loss the endpoint keeps a prefix of
// those still on their way and clears the rest, so an IU of before the loss may be skipped only
// together with every later one of before the loss.
bool FiconModel::front_iu(const uint32_t* w, int bytes) {
  if (!front_watched_) return input_error("fr_iu transfer reported without watch_front");
  size_t count = static_cast<size_t>((std::min(bytes, 40) + 3) / 4);
  auto same = [&](const InFlight& f) {
    return f.bytes == bytes && f.words.size() == count && std::equal(f.words.begin(), f.words.end(), w);
  };
  std::string what = "shell: IU " + hex(w[0]) + " " + hex(w[1]) + " on fr_iu";
  if (!in_flight_.empty() && !same(in_flight_.front()) && in_flight_.front().losses < losses_)
    while (!in_flight_.empty() && in_flight_.front().losses < losses_) in_flight_.pop_front();
  if (in_flight_.empty() || !same(in_flight_.front()))
    return fail(what + " is not the next IU that the channel sent and the link kept");
  bool before_loss = in_flight_.front().losses < losses_;
  in_flight_.pop_front();
  if (!level_up_ && !before_loss)
    return fail(what + ": sent after the front link returned and presented while the engine's front level is low");

  if ((w[0] >> 28) == IU_CMD && bit(w[0], IUF_FIRST)) {
    auto it = ox_current_.find(static_cast<uint16_t>(w[1] >> 16));
    if (it == ox_current_.end()) return fail(what + ": FIRST command the channel did not send");
    Exchange& x = exchanges_[it->second];
    if (x.taken) return fail(what + ": FIRST command of " + name(x) + " crossed fr_iu twice");
    x.taken = true;
    x.first_count = front_count();
  }
  return true;
}

void FiconModel::front_level(bool up) {
  if (up == level_up_) return;
  level_up_ = up;
  if (up) {
    while (!in_flight_.empty() && in_flight_.front().losses < losses_at_fall_) in_flight_.pop_front();
    return;
  }
  falls_++;
  losses_at_fall_ = losses_;
  // The status builder drops what it holds, so a status of the park is gone for good
  for (Exchange& x : exchanges_)
    if (x.park_made && !x.status_seen) x.park_lost = true;
}

// An acknowledgement takes the count of the clock in which ft_ack carries it, and matches a
// status only if that status reached the channel at the same count.
void FiconModel::front_ack(int tag) {
  auto it = rx_current_.find(tag & 0xFFF);
  if (it == rx_current_.end()) return;
  Exchange& x = exchanges_[it->second];
  if (x.status_seen && x.status_count == front_count()) x.acked = true;
}

bool FiconModel::park_status(const uint32_t* w, bool discarded) {
  if (!front_watched_) return input_error("park status reported without watch_front");
  uint32_t code = (w[0] >> 24) & 0xF;
  uint16_t ox = static_cast<uint16_t>(w[1] >> 16);
  std::string what = std::string("status builder: ") + status_name(code) + " from the park for ox=" + hex(ox);
  auto it = ox_current_.find(ox);
  if (it == ox_current_.end()) return fail(what + ", which the channel never opened");
  Exchange& x = exchanges_[it->second];
  if (x.rx >= 0 || x.status_seen || x.park_made)
    return fail(what + ": the exchange has a slot, a status or an earlier park status");
  if (!x.taken) return fail(what + ": its FIRST command never crossed fr_iu");
  if (code != ST_BUSY && code != ST_LINK_ERROR && code != ST_CONTEXT)
    return fail(what + ": a park ending is busy, link error or context");
  if (code == ST_LINK_ERROR && x.first_count >= falls_)
    return fail(what + ": FIRST command with the current front count (" + num(x.first_count) + ") ended as older");
  x.park_made = true;
  if (discarded) x.park_lost = true;
  return true;
}

bool FiconModel::status_owed(uint16_t ox) const {
  auto it = ox_current_.find(ox);
  if (it == ox_current_.end()) return false;
  const Exchange& x = exchanges_[it->second];
  if (x.status_seen) return false;
  if (front_watched_) return !((x.front_lost && !x.taken) || x.park_lost);
  return !(x.front_lost && !x.engine_seen);
}

// END OF TEST
bool FiconModel::final_check() {
  if (backend_watched_ && back_up_) {
    for (const auto& device : backend_)
      for (const BackendEntry& e : device.second.queue)
        if (!e.done)
          return fail("end of test: back-end never completed " + name(exchanges_[e.exchange]) +
                      " k=" + num(e.k) + (e.retry ? " retry" : "") + " on device " +
                      num(device.first));
    if (!executed_.empty())
      return fail("end of test: " + num(static_cast<long long>(executed_.size())) +
                  " completions formed by the back-end were never sent");
  }
  for (const Exchange& x : exchanges_) {
    std::string what = "end of test: " + name(x);
    if (!x.status_seen) {
      if (front_watched_) {
        if ((x.front_lost && !x.taken) || x.park_lost) continue;
        return fail(what + ": no status for the exchange" +
                    (x.taken ? ", whose FIRST command crossed fr_iu with front count " + num(x.first_count) : ""));
      }
      if (x.front_lost && !x.engine_seen) continue;
      return fail(what + ": no status for the exchange");
    }
    if (x.status_code == ST_GOOD) {
      for (int k = 0; k <= x.chain_end; ++k) {
        const Ccw& c = x.ccws[k];
        int expect = 1 + c.retry_requests;
        if (c.dispatches != expect)
          return fail(what + ": dispatch count of CCW " + num(k) + " is " + num(c.dispatches) +
                      ", expected " + num(expect));
      }
    }
    if (!x.credit_need_waived && x.first_dispatched < x.credit_need)
      return fail(what + ": credit limit above dispatched count + W (" + num(x.first_dispatched) +
                  " CCWs dispatched, limit " + num(x.limit) + ")");
    if (x.dispatch_after_status)
      return fail(what + ": dispatch after its ending status with no abort record behind it");
    if (x.status_code != ST_GOOD && x.outstanding > 0 && !x.abort_record)
      return fail(what + ": no abort record behind " + num(x.outstanding) +
                  " CCWs left at the back-end");
    if (x.status_code != ST_GOOD && x.status_code != ST_BUSY && !x.abort_record &&
        (x.error_hold || x.retry_holds > 0))
      return fail(what + ": no abort record to release the back-end's hold after a " +
                  (x.error_hold ? "CS_ERROR" : "CS_RETRY") + " completion");
  }
  return true;
}

}  // namespace ficon
