#include "trace_fuzz.hpp"

#include <array>
#include <cstdio>
#include <deque>
#include <iterator>
#include <map>
#include <random>
#include <set>
#include <vector>

#include "ficon_model.hpp"

namespace ficon {

namespace {

const int W = Sizes{}.window;
const int WINDOWS = Sizes{}.windows;
constexpr int SLICES = 4;

struct Iu {
  std::array<uint32_t, 10> w{};
  int bytes = 0;
};

using Record = std::array<uint32_t, 8>;
using Completion = std::array<uint32_t, 3>;

class Fuzz {
 public:
  explicit Fuzz(const FuzzConfig& config);
  std::string run();

 private:
  // ENGINE
  struct Entry {
    int rx, k;
    bool retry, dh;
    uint32_t word3, buffer;
  };
  struct EngineExchange {
    bool open = false;
    uint16_t ox = 0;
    int device = 0;
    std::map<int, Iu> commands;
    std::map<int, uint32_t> data_headers;
    int next_k = 0;
    bool next_is_dh = false;
    bool end_seen = false;
    int window = -1;
    bool window_wait = false;
    int dispatched = 0;
    int queued = 0;
    int backend = 0;
    bool ended = false;
    bool acked = false;
    bool retry_pending = false;
    bool hold_possible = false;  // a CS_RETRY or CS_ERROR the back-end may still hold for
    bool marked = false;
    bool back_marked = false;    // ended at a back-end loss, status held until the return
    int last_k = 0;
  };

  void engine_inbound();
  void engine_dispatch();
  void engine_completion();
  void engine_window();
  void admit(int slice, const Iu& first);
  void deliver(int rx);
  void tap(uint32_t kind, bool first, bool retry, int rx, const EngineExchange& x, int k, uint32_t word3,
           uint32_t buffer);
  void end_exchange(int rx, uint32_t code, int k, uint32_t sense, bool quiet = false);
  void tap_back(uint32_t kind);
  void try_free(int rx);
  void front_down();
  void front_up();
  void back_down();
  void back_up();
  void send_status(uint16_t ox, uint32_t rx, uint32_t code, int k, uint32_t sense, int device);
  void send_credit(int rx);

  // CHANNEL
  struct Ccw {
    uint32_t word3, buffer, dh_buffer;
    bool dh;
  };
  struct PoolIu {
    uint16_t ox;
    int kind;  // 0 first, 1 command, 2 data header, 3 retry, 4 abort
    int k;
  };
  struct ChannelExchange {
    int device;
    std::vector<Ccw> ccws;
    int rx = -1, window = 0, limit = -1, next_k = 1;
    bool first_sent = false;
    std::multiset<int> unsent;
    bool aborted = false;
  };

  void channel_open();
  void channel_send();
  void channel_receive();
  void channel_abort();
  void refill(uint16_t ox);

  // BACK-END
  struct Held {
    bool active = false;
    bool retry = false;
    int rx = 0, k = 0;
  };
  void backend_receive();
  void backend_execute();
  void complete(const Record& record, uint32_t status);

  bool check(bool ok, const char* where);
  void log(const char* keyword, const uint32_t* w, int count, int bytes);
  void note(const std::string& line) {
    if (config_.transcript) *config_.transcript += line + "\n";
  }
  int pick(int n) { return std::uniform_int_distribution<int>(0, n - 1)(rng_); }
  bool chance(int percent) { return pick(100) < percent; }

  FuzzConfig config_;
  std::mt19937 rng_;
  FiconModel model_;
  std::string error_;

  std::deque<Iu> inbound_, outbound_;
  std::deque<Record> records_;
  std::deque<Completion> completions_;
  int unacknowledged_ = 0;
  bool front_up_ = true;
  bool back_up_ = true;

  std::map<int, EngineExchange> slot_;
  std::vector<std::deque<Iu>> park_;
  std::vector<std::deque<int>> window_wait_;
  std::vector<std::vector<int>> window_owner_;
  std::map<int, std::deque<Entry>> queue_;
  std::map<int, uint32_t> sequence_;
  bool fault_done_ = false;
  bool backend_fault_done_ = false;

  std::map<uint16_t, ChannelExchange> channel_;
  std::vector<PoolIu> pool_;
  int opened_ = 0;
  uint16_t next_ox_ = 0x100;

  std::map<int, std::deque<Record>> device_records_;
  std::map<int, Held> held_exchange_;  // disk, by RX_ID
  std::map<int, Held> held_device_;    // tape, by device
};

Fuzz::Fuzz(const FuzzConfig& config)
    : config_(config),
      rng_(config.seed),
      model_(config.variant, [&] {
        Sizes sizes;
        sizes.window = W;
        sizes.slots = config.slots;
        sizes.park = config.park;
        sizes.ack_slack = config.ack_window;
        return sizes;
      }()),
      park_(SLICES),
      window_wait_(SLICES),
      window_owner_(SLICES, std::vector<int>(WINDOWS, -1)) {
  model_.watch_dispatch();
  model_.watch_backend();
  if (config.watch_delivery) model_.watch_delivery();
}

void Fuzz::log(const char* keyword, const uint32_t* w, int count, int bytes) {
  if (!config_.transcript) return;
  std::string line = keyword;
  if (bytes > 0) line += " bytes=" + std::to_string(bytes);
  char text[16];
  for (int i = 0; i < count; ++i) {
    std::snprintf(text, sizeof text, " 0x%08x", w[i]);
    line += text;
  }
  *config_.transcript += line + "\n";
}

bool Fuzz::check(bool ok, const char* where) {
  if (!ok && error_.empty()) error_ = std::string(where) + ": " + model_.last_error();
  return ok;
}

// ENGINE: CLASSIFIER AND SLICE
void Fuzz::engine_inbound() {
  Iu iu = inbound_.front();
  inbound_.pop_front();
  if (iu.bytes == 0) {
    int rx = static_cast<int>(iu.w[0]);
    unacknowledged_--;
    slot_[rx].acked = true;
    try_free(rx);
    return;
  }
  uint32_t type = iu.w[0] >> 28;
  if (type == IU_CMD) {
    bool first = (iu.w[0] >> IUF_FIRST) & 1;
    bool retry = (iu.w[0] >> IUF_RETRY) & 1;
    int k = (iu.w[0] >> 8) & 0xFFFF;
    int device = iu.w[2] >> 16;
    if (first) {
      int slice = device % SLICES;
      int used = 0;
      for (auto& s : slot_)
        if (s.second.open && (s.first >> 10) == slice) used++;
      if (used < config_.slots && park_[slice].empty()) admit(slice, iu);
      else if (static_cast<int>(park_[slice].size()) < config_.park) park_[slice].push_back(iu);
      else send_status(iu.w[1] >> 16, RXID_NONE, ST_BUSY, 0, 0, device);
      return;
    }
    // Stale IUs of an earlier exchange in the slot are dropped on OX_ID and device
    int rx = iu.w[1] & 0xFFFF;
    auto it = slot_.find(rx);
    if (it == slot_.end() || !it->second.open || it->second.ended) return;
    EngineExchange& x = it->second;
    if (x.ox != (iu.w[1] >> 16) || x.device != device) return;
    if (retry) {
      if (x.retry_pending) {
        end_exchange(rx, ST_PROTOCOL, k, 0);
        return;
      }
      x.retry_pending = true;
      x.queued++;
      queue_[x.device].push_front({rx, k, true, false, iu.w[3], iu.w[4]});
      tap(OP_CMD, false, true, rx, x, k, iu.w[3], iu.w[4]);
      return;
    }
    x.commands[k] = iu;
    deliver(rx);
  } else if (type == IU_DATAHDR) {
    int rx = (iu.w[0] >> DH_RX_SHIFT) & DH_RX_MASK;
    auto it = slot_.find(rx);
    if (it == slot_.end() || !it->second.open || it->second.ended) return;
    int k_low = iu.w[0] & DH_K_MASK;
    int k = it->second.next_k + ((k_low - it->second.next_k) & DH_K_MASK);
    it->second.data_headers[k] = iu.w[1];
    deliver(rx);
  } else {
    int rx = iu.w[1] & 0xFFFF;
    auto it = slot_.find(rx);
    if (it == slot_.end() || !it->second.open || it->second.ended || it->second.ox != (iu.w[1] >> 16)) return;
    end_exchange(rx, ST_ABORTED, it->second.last_k, 0);
  }
}

void Fuzz::admit(int slice, const Iu& first) {
  int rx = slice << 10;
  while (slot_.count(rx) && slot_[rx].open) rx++;
  EngineExchange& x = slot_[rx];
  x = EngineExchange();
  x.open = true;
  x.ox = first.w[1] >> 16;
  x.device = first.w[2] >> 16;

  // The slice ends a first command at once while the back-end link is down
  if (!back_up_) {
    tap(OP_CMD, true, false, rx, x, 0, first.w[3], first.w[4]);
    x.ended = true;
    send_status(x.ox, static_cast<uint32_t>(rx), ST_LINK_ERROR, 0, 0, x.device);
    return;
  }
  x.commands[0] = first;
  deliver(rx);
  if ((first.w[3] >> CCWF_CC) & 1) {
    x.window_wait = true;
    window_wait_[slice].push_back(rx);
  }
}

// Back-end loss and return ops at every slice's op input
void Fuzz::tap_back(uint32_t kind) {
  if (!config_.watch_delivery) return;
  for (int slice = 0; slice < SLICES; ++slice) {
    uint32_t w[5] = {kind << 28 | static_cast<uint32_t>(slice) << 10, 0, 0, 0, 0};
    log("deliverw", w, 5, 0);
    check(model_.slice_op(w), "delivery");
  }
}

// Delivery tap of the emulated slices, in the op word layout of the model's slice_op
void Fuzz::tap(uint32_t kind, bool first, bool retry, int rx, const EngineExchange& x, int k, uint32_t word3,
               uint32_t buffer) {
  if (!config_.watch_delivery) return;
  uint32_t w[5] = {};
  w[0] = (kind << 28) | (first ? 1u << 27 : 0) | (retry ? 1u << 26 : 0) | (static_cast<uint32_t>(rx) & 0xFFF);
  w[1] = (static_cast<uint32_t>(x.ox) << 16) | (static_cast<uint32_t>(k) & 0xFFFF);
  w[2] = static_cast<uint32_t>(x.device) << 16;
  w[3] = word3;
  w[4] = buffer;
  log("deliverw", w, 5, 0);
  check(model_.slice_op(w), "delivery");
}

void Fuzz::deliver(int rx) {
  EngineExchange& x = slot_[rx];
  while (!x.end_seen || x.next_is_dh) {
    if (!x.next_is_dh) {
      auto c = x.commands.find(x.next_k);
      if (c == x.commands.end()) break;
      uint32_t word3 = c->second.w[3];
      bool dh = (word3 >> CCWF_DH) & 1;
      queue_[x.device].push_back({rx, x.next_k, false, dh, word3, c->second.w[4]});
      x.queued++;
      tap(OP_CMD, x.next_k == 0, false, rx, x, x.next_k, word3, c->second.w[4]);
      if (!((word3 >> CCWF_CC) & 1)) {
        x.end_seen = true;
        int slice = rx >> 10;
        if (x.window >= 0) window_owner_[slice][x.window] = -1;
        x.window = -1;
      }
      if (dh) x.next_is_dh = true;
      else x.next_k++;
    } else {
      if (!x.data_headers.count(x.next_k)) break;
      tap(OP_DATAHDR, false, false, rx, x, x.next_k, 0, x.data_headers[x.next_k]);
      x.next_is_dh = false;
      x.next_k++;
    }
  }
}

void Fuzz::engine_dispatch() {
  std::vector<int> devices;
  for (auto& q : queue_)
    if (!q.second.empty()) devices.push_back(q.first);
  if (devices.empty()) return;
  std::deque<Entry>& queue = queue_[devices[pick(static_cast<int>(devices.size()))]];

  // The planted fault takes the second entry when both are ready
  size_t position = 0;
  auto ready = [&](const Entry& e) { return !e.dh || slot_[e.rx].data_headers.count(e.k); };
  if (config_.engine_fault && !fault_done_ && queue.size() > 1 && ready(queue[0]) && ready(queue[1]) &&
      queue[0].rx != queue[1].rx && !queue[0].retry && !queue[1].retry) {
    position = 1;
    fault_done_ = true;
  }
  Entry e = queue[position];
  if (!ready(e)) return;
  queue.erase(queue.begin() + static_cast<long>(position));

  EngineExchange& x = slot_[e.rx];
  x.queued--;
  Record r{};
  r[0] = (REC_DISPATCH << 28) | (e.retry ? 1u << RECF_RETRY : 0) | static_cast<uint32_t>(e.rx);
  r[1] = (static_cast<uint32_t>(x.device) << 16) | static_cast<uint32_t>(e.k);
  r[2] = e.word3;
  r[3] = e.dh ? x.data_headers[e.k] : e.buffer;
  r[4] = static_cast<uint32_t>(x.ox) << 16;
  r[5] = sequence_[x.device]++;
  r[7] = static_cast<uint32_t>(pick(1 << 20));
  log("enginew", r.data(), 8, 0);
  if (!check(model_.engine_record(r.data()), "dispatch tap")) return;
  records_.push_back(r);
  x.backend++;
  if (e.retry) {
    x.retry_pending = false;
  } else {
    x.dispatched++;
    if (x.window >= 0 && !x.end_seen) send_credit(e.rx);
  }
}

void Fuzz::engine_window() {
  for (int slice = 0; slice < SLICES; ++slice) {
    if (window_wait_[slice].empty()) continue;
    for (int w = 0; w < WINDOWS; ++w) {
      if (window_owner_[slice][w] >= 0) continue;
      int rx = window_wait_[slice].front();
      window_wait_[slice].pop_front();
      EngineExchange& x = slot_[rx];
      x.window_wait = false;
      if (x.end_seen || x.ended) return;
      x.window = w;
      window_owner_[slice][w] = rx;
      send_credit(rx);
      return;
    }
  }
}

void Fuzz::send_credit(int rx) {
  EngineExchange& x = slot_[rx];
  Iu iu;
  iu.w[0] = (IU_CREDIT << 28) | (static_cast<uint32_t>(x.dispatched + W) << 8) | static_cast<uint32_t>(x.window);
  iu.w[1] = (static_cast<uint32_t>(x.ox) << 16) | static_cast<uint32_t>(rx);
  iu.bytes = 8;
  if (front_up_) outbound_.push_back(iu);
}

void Fuzz::send_status(uint16_t ox, uint32_t rx, uint32_t code, int k, uint32_t sense, int device) {
  Iu iu;
  iu.w[0] = (IU_STATUS << 28) | (code << 24) | (static_cast<uint32_t>(k) << 8);
  iu.w[1] = (static_cast<uint32_t>(ox) << 16) | rx;
  iu.w[2] = sense;
  iu.w[3] = static_cast<uint32_t>(device) << 16;
  iu.bytes = 16;
  if (front_up_) outbound_.push_back(iu);
}

void Fuzz::end_exchange(int rx, uint32_t code, int k, uint32_t sense, bool quiet) {
  EngineExchange& x = slot_[rx];
  x.ended = true;
  if (!quiet) send_status(x.ox, static_cast<uint32_t>(rx), code, k, sense, x.device);

  // Free the queued CCWs and the window
  std::deque<Entry>& queue = queue_[x.device];
  for (auto it = queue.begin(); it != queue.end();) {
    if (it->rx == rx) {
      it = queue.erase(it);
      x.queued--;
    } else {
      ++it;
    }
  }
  int slice = rx >> 10;
  if (x.window >= 0) window_owner_[slice][x.window] = -1;
  x.window = -1;
  if (x.window_wait) {
    auto& wait = window_wait_[slice];
    for (auto it = wait.begin(); it != wait.end(); ++it)
      if (*it == rx) {
        wait.erase(it);
        break;
      }
    x.window_wait = false;
  }

  // An abort record also goes out after a possible back-end hold, so a tape device is released
  if (code != ST_GOOD && (x.backend > 0 || x.hold_possible)) {
    Record r{};
    r[0] = (REC_ABORT << 28) | static_cast<uint32_t>(rx);
    r[1] = static_cast<uint32_t>(x.device) << 16;
    r[4] = static_cast<uint32_t>(x.ox) << 16;
    records_.push_back(r);
  }
}

void Fuzz::engine_completion() {
  Completion c = completions_.front();
  completions_.pop_front();
  int rx = c[0] & 0xFFF;
  int k = c[1] & 0xFFFF;
  uint32_t status = (c[0] >> 24) & 0xF;
  EngineExchange& x = slot_[rx];
  x.backend--;
  if (!x.ended) {
    if (status == CS_OK) {
      x.last_k = k;
      x.hold_possible = false;
      if (x.end_seen && x.queued == 0 && x.backend == 0 && !x.retry_pending) {
        x.ended = true;
        send_status(x.ox, static_cast<uint32_t>(rx), ST_GOOD, k, 0, x.device);
      }
    } else if (status == CS_RETRY) {
      x.hold_possible = true;
      Iu iu;
      iu.w[0] = (IU_RETRY << 28) | (static_cast<uint32_t>(k) << 8);
      iu.w[1] = (static_cast<uint32_t>(x.ox) << 16) | static_cast<uint32_t>(rx);
      iu.bytes = 8;
      if (front_up_) outbound_.push_back(iu);
    } else if (status == CS_ERROR) {
      x.hold_possible = true;
      end_exchange(rx, ST_UNIT_CHECK, k, c[2]);
    }
  }
  try_free(rx);
}

void Fuzz::try_free(int rx) {
  EngineExchange& x = slot_[rx];
  if (!x.open || !x.ended || !x.acked || x.queued > 0 || x.backend > 0) return;
  x.open = false;
  int slice = rx >> 10;
  if (!park_[slice].empty()) {
    Iu first = park_[slice].front();
    park_[slice].pop_front();
    admit(slice, first);
  }
}

// LINK LOSS
void Fuzz::front_down() {
  note("front down");
  model_.front_link(false);
  front_up_ = false;

  // IUs on the link are lost, and the channel forgets exchanges the engine never saw
  for (const Iu& iu : inbound_)
    if (iu.bytes == 40 && ((iu.w[0] >> IUF_FIRST) & 1)) channel_.erase(iu.w[1] >> 16);
  for (auto it = channel_.begin(); it != channel_.end();) {
    if (!it->second.first_sent) {
      it = channel_.erase(it);
    } else {
      it->second.aborted = true;
      ++it;
    }
  }
  inbound_.clear();
  outbound_.clear();
  pool_.clear();
  unacknowledged_ = 0;

  for (auto& s : slot_)
    if (s.second.open && !(s.second.ended && s.second.acked)) s.second.marked = true;
}

void Fuzz::front_up() {
  note("front up");
  model_.front_link(true);
  front_up_ = true;

  // A busy status lost with the link leaves nothing in the engine to end the exchange
  std::set<uint16_t> known;
  for (auto& s : slot_)
    if (s.second.open) known.insert(s.second.ox);
  for (auto& park : park_)
    for (const Iu& first : park) known.insert(first.w[1] >> 16);
  for (auto it = channel_.begin(); it != channel_.end();)
    it = known.count(it->first) ? std::next(it) : channel_.erase(it);
  for (auto& s : slot_) {
    EngineExchange& x = s.second;
    if (!x.open || !x.marked) continue;
    x.marked = false;
    x.back_marked = false;
    if (x.ended) {
      x.acked = false;
      send_status(x.ox, static_cast<uint32_t>(s.first), ST_LINK_ERROR, x.last_k, 0, x.device);
    } else {
      end_exchange(s.first, ST_LINK_ERROR, x.last_k, 0);
    }
  }
  for (auto& park : park_) {
    for (const Iu& first : park) send_status(first.w[1] >> 16, RXID_NONE, ST_LINK_ERROR, 0, 0, first.w[2] >> 16);
    park.clear();
  }
}

void Fuzz::back_down() {
  note("back down");
  model_.back_link(false);
  back_up_ = false;
  records_.clear();
  completions_.clear();
  device_records_.clear();
  held_exchange_.clear();
  held_device_.clear();
  // Every open exchange ends, its link error held until the link returns
  tap_back(OP_BACK_LOSS);
  for (auto& s : slot_) {
    EngineExchange& x = s.second;
    x.hold_possible = false;
    if (!x.open) continue;
    x.backend = 0;
    if (!x.ended) {
      end_exchange(s.first, ST_LINK_ERROR, x.last_k, 0, true);
      x.back_marked = true;
    }
    try_free(s.first);
  }
}

// With the front link down the front return sends the held link errors instead
void Fuzz::back_up() {
  note("back up");
  model_.back_link(true);
  back_up_ = true;
  tap_back(OP_BACK_UP);
  if (!front_up_) return;
  for (auto& s : slot_) {
    EngineExchange& x = s.second;
    if (!x.open || !x.back_marked) continue;
    x.back_marked = false;
    send_status(x.ox, static_cast<uint32_t>(s.first), ST_LINK_ERROR, x.last_k, 0, x.device);
  }
}

// CHANNEL
void Fuzz::channel_open() {
  while (channel_.count(next_ox_)) next_ox_++;
  uint16_t ox = next_ox_++;
  ChannelExchange& x = channel_[ox];
  x.device = pick(config_.devices);
  int length = 1 + pick(6);
  for (int k = 0; k < length; ++k) {
    Ccw c;
    bool dh = k > 0 && chance(25);
    uint32_t flags = (k + 1 < length ? 1u << (CCWF_CC - 16) : 0) | (dh ? 1u << (CCWF_DH - 16) : 0);
    c.word3 = (static_cast<uint32_t>(1 + pick(255)) << 24) | (flags << 16) | static_cast<uint32_t>(pick(65536));
    c.buffer = static_cast<uint32_t>(rng_());
    c.dh_buffer = static_cast<uint32_t>(rng_());
    c.dh = dh;
    x.ccws.push_back(c);
  }
  pool_.push_back({ox, 0, 0});
  opened_++;
}

void Fuzz::refill(uint16_t ox) {
  ChannelExchange& x = channel_[ox];
  if (x.aborted || x.rx < 0) return;
  int n = static_cast<int>(x.ccws.size());
  while (x.next_k < n && x.next_k < x.limit) {
    int lowest = x.unsent.empty() ? x.next_k : *x.unsent.begin();
    if (x.next_k >= lowest + W) break;
    pool_.push_back({ox, 1, x.next_k});
    x.unsent.insert(x.next_k);
    if (x.ccws[x.next_k].dh) {
      pool_.push_back({ox, 2, x.next_k});
      x.unsent.insert(x.next_k);
    }
    x.next_k++;
  }
}

void Fuzz::channel_send() {
  size_t index = config_.out_of_order ? static_cast<size_t>(pick(static_cast<int>(pool_.size()))) : 0;
  PoolIu p = pool_[index];
  pool_.erase(pool_.begin() + static_cast<long>(index));
  auto it = channel_.find(p.ox);
  if (it == channel_.end()) return;
  ChannelExchange& x = it->second;
  if (p.kind == 1 || p.kind == 2) {
    x.unsent.erase(x.unsent.find(p.k));
    refill(p.ox);
  }
  if (x.aborted && p.kind != 4) return;

  Iu iu;
  const Ccw& c = x.ccws[p.k];
  uint32_t rx = x.rx < 0 ? RXID_NONE : static_cast<uint32_t>(x.rx);
  switch (p.kind) {
    case 0:
    case 1:
    case 3: {
      uint32_t word3 = c.word3;
      uint32_t flags = p.kind == 0 ? 1u : p.kind == 3 ? 2u : 0u;
      if (p.kind == 3) word3 &= ~(1u << CCWF_DH);
      iu.w[0] = (IU_CMD << 28) | (flags << 24) | (static_cast<uint32_t>(p.k) << 8) |
                (p.kind == 1 ? static_cast<uint32_t>(x.window) : 0);
      iu.w[1] = (static_cast<uint32_t>(p.ox) << 16) | (p.kind == 0 ? RXID_NONE : rx);
      iu.w[2] = static_cast<uint32_t>(x.device) << 16;
      iu.w[3] = word3;
      iu.w[4] = p.kind == 3 && c.dh ? c.dh_buffer : c.buffer;
      iu.bytes = 40;
      break;
    }
    case 2:
      iu.w[0] = (IU_DATAHDR << 28) | (static_cast<uint32_t>(x.window) << DH_WINDOW_SHIFT) |
                ((rx & DH_RX_MASK) << DH_RX_SHIFT) | (static_cast<uint32_t>(p.k) & DH_K_MASK);
      iu.w[1] = c.dh_buffer;
      iu.bytes = 8;
      break;
    default:
      iu.w[0] = (IU_CONTROL << 28) | (CTL_ABORT << 24);
      iu.w[1] = (static_cast<uint32_t>(p.ox) << 16) | rx;
      iu.bytes = 8;
      x.aborted = true;
      break;
  }
  log("iu", iu.w.data(), (iu.bytes + 3) / 4, iu.bytes);
  if (!check(model_.channel_iu(iu.w.data(), iu.bytes), "channel IU")) return;
  if (p.kind == 0) x.first_sent = true;
  inbound_.push_back(iu);
}

void Fuzz::channel_abort() {
  std::vector<uint16_t> candidates;
  for (auto& x : channel_)
    if (x.second.rx >= 0 && !x.second.aborted && x.second.ccws.size() > 1) candidates.push_back(x.first);
  if (candidates.empty()) return;
  pool_.push_back({candidates[pick(static_cast<int>(candidates.size()))], 4, 0});
}

void Fuzz::channel_receive() {
  Iu iu = outbound_.front();
  uint32_t type = iu.w[0] >> 28;
  if (type == IU_STATUS && unacknowledged_ >= config_.ack_window) return;
  outbound_.pop_front();
  log("out", iu.w.data(), iu.bytes / 4, iu.bytes);
  if (!check(model_.channel_outbound(iu.w.data(), iu.bytes), "outbound IU")) return;
  uint16_t ox = iu.w[1] >> 16;
  int rx = iu.w[1] & 0xFFFF;

  // The acknowledgement reaches the slice behind every IU sent before it, so a stale data
  // header (it carries no OX_ID) can never land in the slot's next exchange.
  if (type == IU_STATUS && rx != static_cast<int>(RXID_NONE)) {
    Iu ack;
    ack.w[0] = static_cast<uint32_t>(rx);
    ack.bytes = 0;
    inbound_.push_back(ack);
    unacknowledged_++;
  }
  auto it = channel_.find(ox);
  if (it == channel_.end()) return;
  ChannelExchange& x = it->second;
  if (rx != static_cast<int>(RXID_NONE)) x.rx = rx;
  if (type == IU_CREDIT) {
    x.limit = static_cast<int>((iu.w[0] >> 8) & 0xFFFF);
    x.window = static_cast<int>(iu.w[0] & 0xF);
    refill(ox);
  } else if (type == IU_RETRY) {
    pool_.push_back({ox, 3, static_cast<int>((iu.w[0] >> 8) & 0xFFFF)});
  } else {
    channel_.erase(it);
  }
}

// BACK-END
void Fuzz::complete(const Record& record, uint32_t status) {
  Completion c{};
  c[0] = (CPL_TYPE << 28) | (status << 24) | (record[0] & 0xFFF);
  c[1] = record[1];
  c[2] = status == CS_ERROR ? static_cast<uint32_t>(rng_()) : 0;
  log("execw", c.data(), 3, 0);
  if (!check(model_.backend_execute(c.data()), "back-end execution")) return;
  log("cplw", c.data(), 3, 0);
  if (!check(model_.backend_completion(c.data()), "completion")) return;
  completions_.push_back(c);
}

void Fuzz::backend_receive() {
  Record r = records_.front();
  records_.pop_front();
  log("rec", r.data(), 8, 0);
  if (!check(model_.backend_record(r.data()), "record")) return;
  int device = r[1] >> 16;
  int rx = r[0] & 0xFFF;
  if ((r[0] >> 28) != REC_ABORT) {
    device_records_[device].push_back(r);
    return;
  }

  // Abort: every unexecuted CCW of the exchange completes as aborted, the rest is released
  std::deque<Record>& list = device_records_[device];
  for (auto it = list.begin(); it != list.end();) {
    if (static_cast<int>((*it)[0] & 0xFFF) == rx) {
      complete(*it, CS_ABORTED);
      it = list.erase(it);
    } else {
      ++it;
    }
  }
  held_exchange_.erase(rx);
  if (held_device_[device].active && held_device_[device].rx == rx) held_device_[device] = Held();
}

void Fuzz::backend_execute() {
  std::vector<int> devices;
  for (auto& d : device_records_)
    if (!d.second.empty()) devices.push_back(d.first);
  if (devices.empty()) return;
  int device = devices[pick(static_cast<int>(devices.size()))];
  std::deque<Record>& list = device_records_[device];

  // Find the first record the hold rule lets through
  size_t index = 0;
  for (; index < list.size(); ++index) {
    int rx = list[index][0] & 0xFFF;
    int k = list[index][1] & 0xFFFF;
    bool retry = (list[index][0] >> RECF_RETRY) & 1;
    const Held& held = config_.variant == 1 ? held_device_[device] : held_exchange_[rx];
    if (!held.active || (held.retry && retry && held.rx == rx && held.k == k)) break;
  }

  // The planted back-end fault runs the first record of a device that holds it
  if (config_.backend_fault && !backend_fault_done_ && index > 0) {
    index = 0;
    backend_fault_done_ = true;
  }
  if (index == list.size()) return;
  Record r = list[index];
  list.erase(list.begin() + static_cast<long>(index));

  int rx = r[0] & 0xFFF;
  Held& held = config_.variant == 1 ? held_device_[device] : held_exchange_[rx];
  if (held.active && held.retry) held = Held();
  uint32_t status = CS_OK;
  int roll = pick(100);
  if (roll < config_.percent_retry) status = CS_RETRY;
  else if (roll < config_.percent_retry + config_.percent_error) status = CS_ERROR;
  if (status != CS_OK) {
    held.active = true;
    held.retry = status == CS_RETRY;
    held.rx = rx;
    held.k = r[1] & 0xFFFF;
  }
  complete(r, status);
}

// SCHEDULER
std::string Fuzz::run() {
  long steps = 0;
  while (error_.empty()) {
    bool channel_done = opened_ >= config_.exchanges && channel_.empty() && pool_.empty();
    if (channel_done && inbound_.empty() && outbound_.empty() && records_.empty() &&
        completions_.empty()) {
      bool backend_empty = true;
      for (auto& d : device_records_) backend_empty = backend_empty && d.second.empty();
      if (backend_empty && front_up_ && back_up_) break;
    }
    if (++steps > 2000000) {
      size_t backend = 0, queued = 0, parked = 0;
      for (auto& d : device_records_) backend += d.second.size();
      for (auto& q : queue_) queued += q.second.size();
      for (auto& p : park_) parked += p.size();
      return "emulator stalled: " + std::to_string(channel_.size()) + " exchanges open at the channel, " +
             std::to_string(pool_.size()) + " IUs to send, " + std::to_string(queued) + " queued, " +
             std::to_string(backend) + " at the back-end, " + std::to_string(parked) + " parked";
    }

    // Links go down only while exchanges are still being opened, and always come back
    if (pick(1000) < config_.per_mille_loss) {
      bool front = pick(2) == 0;
      if (front && front_up_ && opened_ < config_.exchanges) front_down();
      else if (front && !front_up_) front_up();
      else if (!front && back_up_ && opened_ < config_.exchanges) back_down();
      else if (!front && !back_up_) back_up();
      continue;
    }
    if (!front_up_ && (opened_ >= config_.exchanges || pick(50) == 0)) front_up();
    if (!back_up_ && (opened_ >= config_.exchanges || pick(50) == 0)) back_up();

    switch (pick(11)) {
      case 0:
        if (opened_ < config_.exchanges && static_cast<int>(channel_.size()) < config_.max_open) channel_open();
        break;
      case 1:
        if (!pool_.empty() && front_up_) channel_send();
        break;
      case 2:
        if (chance(config_.percent_abort)) channel_abort();
        break;
      case 3:
        if (!outbound_.empty() && front_up_) channel_receive();
        break;
      case 4:
        if (!inbound_.empty() && front_up_) engine_inbound();
        break;
      case 5:
        if (back_up_) engine_dispatch();
        break;
      case 6:
        if (!completions_.empty() && back_up_) engine_completion();
        break;
      case 7:
        engine_window();
        break;
      case 8:
      case 9:
        if (!records_.empty() && back_up_) backend_receive();
        break;
      default:
        if (back_up_) backend_execute();
        break;
    }
  }
  if (!error_.empty()) return error_;
  if (!model_.final_check()) return "end of run: " + model_.last_error();
  if (model_.dispatches() == 0) return "no dispatch in the run";
  return "";
}

}  // namespace

std::string fuzz_run(const FuzzConfig& config) {
  Fuzz fuzz(config);
  return fuzz.run();
}

}  // namespace ficon
