#ifndef FICON_MODEL_HPP
#define FICON_MODEL_HPP

#include <cstdint>
#include <deque>
#include <string>
#include <unordered_map>
#include <vector>

namespace ficon {

// CODES
constexpr uint32_t IU_CMD = 0x1, IU_DATAHDR = 0x2, IU_CONTROL = 0x3;
constexpr uint32_t IU_STATUS = 0x8, IU_CREDIT = 0x9, IU_RETRY = 0xA;
constexpr uint32_t CTL_ABORT = 0x1;
constexpr uint32_t ST_GOOD = 0x0, ST_UNIT_CHECK = 0x1, ST_BUSY = 0x2, ST_LINK_ERROR = 0x3,
                   ST_ABORTED = 0x4, ST_PROTOCOL = 0x5, ST_CONTEXT = 0x6;
constexpr uint32_t CONTEXT_SENSE = 0xECC00000;
constexpr uint32_t REC_DISPATCH = 0x1, REC_ABORT = 0x2;
constexpr uint32_t CPL_TYPE = 0x1;
constexpr uint32_t CS_OK = 0x0, CS_ERROR = 0x1, CS_RETRY = 0x2, CS_ABORTED = 0x3;
constexpr uint32_t OP_CMD = 0x1, OP_DATAHDR = 0x2, OP_BACK_LOSS = 0x7, OP_BACK_UP = 0x9;
constexpr int IUF_FIRST = 24, IUF_RETRY = 25, RECF_RETRY = 24;
constexpr int CCWF_CC = 22, CCWF_DH = 18;
constexpr uint32_t RXID_NONE = 0xFFFF;

// FIELDS
constexpr uint32_t CMD_WINDOW_MASK = 0x1F;  // command and control word 0 bits 4..0
constexpr int DH_WINDOW_SHIFT = 23, DH_RX_SHIFT = 11;
constexpr uint32_t DH_WINDOW_MASK = 0x1F, DH_RX_MASK = 0xFFF;
constexpr int DH_K_MASK = 0x7FF;  // k modulo 2048

// SIZES
struct Sizes {
  int window = 4;           // W, in CCWs
  int slices = 4;
  int slots = 1024;         // per slice
  int park = 32;            // per slice
  int windows = 32;         // credit windows per slice
  int ack_slack = 64;       // ended exchanges that may still wait for their acknowledgement
};

const char* status_name(uint32_t code);

class FiconModel {
 public:
  FiconModel(int variant, const Sizes& sizes);

  // Every event returns true when allowed. On false, last_error() says why.
  bool channel_iu(const uint32_t* words, int bytes);
  bool backend_record(const uint32_t* rec);
  bool backend_completion(const uint32_t* cpl);
  bool channel_outbound(const uint32_t* words, int bytes);
  bool engine_record(const uint32_t* rec);
  bool backend_execute(const uint32_t* cpl);
  bool slice_op(const uint32_t* op);
  void front_link(bool up);
  void back_link(bool up);
  bool final_check();

  // A dispatch tap inside the engine makes credits checkable when they are seen, and
  // execution reports from the back-end agent make its hold and order rules checkable.
  void watch_dispatch() { dispatch_watched_ = true; }
  void watch_backend() { backend_watched_ = true; }

  // A delivery tap at every slice's op input replaces the arrival order that the model
  // assumes otherwise by the order in which the engine delivered each CCW to its device.
  void watch_delivery() { delivery_watched_ = true; }
  bool delivery_watched() const { return delivery_watched_; }

  // A planted uncorrectable context word. A store of a slice (sense 0x01 to 0x07) lets every
  // exchange of that slice without a status, and every one opened before context_done(slice),
  // end with ST_CONTEXT; a DEV word (0x01) also lets the next record of each device of the slice
  // carry any sequence number. A classifier or park store (0x08 to 0x0C) lets only the exchange of
  // that OX_ID end so, a parked one (0x0C) with RX_ID 16'hFFFF.
  void context_error(int slice, uint32_t store);
  void context_exchange(uint16_t ox, uint32_t store);
  void context_done(int slice);

  // A front tap at the engine's boundary reports every IU that fr_iu transfers into the engine,
  // the front level at the engine's port, every ft_ack tag and every status that the status
  // builder takes from the park manager (RX_ID 16'hFFFF), discarded or not. With it the model
  // knows which exchanges the engine took before each fall, so every one of them must get
  // exactly one status, and a slot may be reused only after its latest status was acknowledged.
  void watch_front() { front_watched_ = true; }
  bool front_watched() const { return front_watched_; }
  bool front_iu(const uint32_t* words, int bytes);
  void front_level(bool up);
  void front_ack(int tag);
  bool park_status(const uint32_t* status, bool discarded);
  bool status_owed(uint16_t ox) const;

  const std::string& first_error() const { return first_error_; }
  const std::string& last_error() const { return last_error_; }
  bool failed() const { return !first_error_.empty(); }

  long long ccws() const { return ccws_; }
  long long dispatches() const { return dispatches_; }
  long long statuses() const { return statuses_; }
  long long credits() const { return credits_; }

  // RX_ID the engine gave the newest exchange of this OX_ID, or -1
  int rx_of(uint16_t ox) const;
  int device_count() const { return devices_; }
  int variant() const { return variant_; }

 private:
  struct Ending {
    uint32_t code;
    int k;                  // exact CCW index, or -1 when only bounded
    uint32_t sense;
  };

  struct Ccw {
    bool sent = false;
    uint32_t word3 = 0, buffer = 0;
    uint32_t window = 0;
    bool cc = false, dh = false;
    bool dh_sent = false;
    uint32_t dh_buffer = 0;
    bool first_dispatched = false;
    int dispatches = 0;
    int outstanding = 0;     // dispatched, no completion yet
    int retry_requests = 0;  // CS_RETRY completions
    int retry_iu_owed = 0;   // CS_RETRY not yet answered by a retry IU
    int resend_allowed = 0;  // retry IUs the channel has not answered yet
    int retry_sent = 0;
    int retry_dispatched = 0;
    uint32_t retry_word3 = 0, retry_buffer = 0;
    bool delivered = false;  // command reached the slice (delivery tap)
    bool dh_delivered = false;
  };

  struct Exchange {
    uint16_t ox = 0;
    uint16_t device = 0;
    int slice = 0;
    int rx = -1;               // RX_ID bits 11..0 once an output names it
    bool floating = false;     // possibly parked or busy: CCW 0 outside the device order
    bool busy_allowed = false;
    bool first_cc = false;
    bool engine_seen = false;  // some engine output named it
    std::vector<Ccw> ccws;
    int chain_end = -1;
    int next_k = 0;            // resequencer position
    bool next_is_dh = false;
    bool window_released = false;
    int first_dispatched = 0;  // D
    int last_ok = -1;          // highest CCW index completed with CS_OK
    int outstanding = 0;
    int window = -1;
    int limit = -1;
    int credit_need = 0;       // CCWs that must be first-dispatched to justify the credits
    bool credit_need_waived = false;
    std::vector<Ending> endings;
    bool sealed = false;       // ended at a back-end loss, no new endings
    bool front_lost = false;   // open at a front loss: LINK_ERROR only
    bool back_lost = false;    // open at a back-end loss or admitted while it lasted
    bool status_seen = false;
    uint32_t status_code = 0;
    long long status_serial = 0;  // outbound IUs seen up to its status
    bool resend_allowed = false;
    bool resent = false;
    bool abort_record = false;
    bool dispatch_after_status = false;
    bool holding = false;
    bool error_hold = false;   // the back-end holds after CS_ERROR until the abort record
    int retry_holds = 0;       // CS_RETRY completions whose re-sent CCW has not been dispatched
    int retry_pending = -1;    // CCW re-sent by the channel and not yet dispatched
    int engine_dispatched = 0; // first dispatches seen at the engine's dispatch tap
    long long queue_mark = -1; // device queue pushes before a floating FIRST arrived
    bool first_passed = false; // a later FIRST of the device had its CCW 0 dispatched first
    int backend_retry_k = -1;  // back-end retry hold of the exchange, disk
    bool backend_error_hold = false;
    bool backend_aborted = false;
    // DELIVERY TAP
    bool admitted = false;     // its FIRST command reached the slice
    bool admission_passed = false;  // a later FIRST of the slice was admitted first
    int deliver_k = 0;         // next IU the slice may take, in chain order
    bool deliver_dh = false;
    int retry_delivered = -1;  // re-sent CCW delivered and not yet dispatched
    int admission_ahead = 0;   // earlier FIRST commands of the slice waiting at its arrival
    // FRONT TAP
    bool taken = false;        // its FIRST command crossed fr_iu
    long long first_count = 0; // front falls when it crossed, less one while the level was low
    bool park_made = false;    // the status builder took a status of it from the park manager
    bool park_lost = false;    // that status was discarded or lost with the link, so none is owed
    long long status_count = -1;  // front falls when its latest slot status reached the channel
    bool acked = false;        // an ft_ack of that status with its count
  };

  struct InFlight {
    std::vector<uint32_t> words;
    int bytes;
    long long losses;          // far-end front losses before it was sent
  };

  struct QueueEntry {
    int exchange;
    int k;
    bool retry;
    bool done;
    long long serial;
  };

  struct Device {
    std::deque<QueueEntry> queue;
    long long pushed = 0;
    std::deque<int> first_order;   // exchanges in FIRST arrival order, CCW 0 not yet dispatched
    uint32_t sequence = 0;
    int epoch = 0;
    bool sequence_free = false;    // next record may carry any sequence number (DEV context error)
  };

  // BACK-END
  struct BackendEntry {
    int exchange;
    int k;
    bool retry;
    bool done;
  };

  struct BackendDevice {
    std::deque<BackendEntry> queue;  // records in arrival order
    int hold_owner = -1;             // tape: exchange whose CS_RETRY or CS_ERROR holds the device
    int hold_k = -1;
    bool hold_error = false;
  };

  bool fail(const std::string& text);
  bool input_error(const std::string& text);

  Exchange* by_rx(int rx);
  int find_output_exchange(uint16_t ox, uint32_t rx, std::string& why);
  bool bind_rx(int index, int rx, const std::string& what, bool output = true);
  bool ended_early(const Exchange& x) const;
  bool context_pending(const Exchange& x) const;
  bool skippable(const Exchange& x) const;
  bool holds_window(const Exchange& x) const;
  void add_ending(Exchange& x, uint32_t code, int k, uint32_t sense);
  void update_holding(Exchange& x);
  void back_seal(Exchange& x);
  void ready_for_dispatch(Exchange& x);
  int occupancy_bound(int slice) const;
  void advance(int index);
  void push_queue(Device& device, int index, int k, bool retry);
  bool check_first_order(int index, const std::string& what);
  bool backend_held(const BackendDevice& device, const BackendEntry& entry) const;
  int waiting_admission(int slice) const;
  bool deliver_first(const uint32_t* w, const std::string& what);
  bool slice_back_op(const uint32_t* w);
  bool deliver_command(Exchange& x, int index, int k, bool retry, const uint32_t* w, const std::string& what);
  bool deliver_datahdr(Exchange& x, int k_low, const uint32_t* w, const std::string& what);
  void backend_arrival(int index, const uint32_t* w);
  Ccw& ccw(Exchange& x, int k);
  std::string name(const Exchange& x) const;

  bool cmd_iu(const uint32_t* w, int bytes);
  bool datahdr_iu(const uint32_t* w, int bytes);
  bool control_iu(const uint32_t* w, int bytes);
  bool dispatch_record(int index, const uint32_t* w);
  bool abort_record(int index, const uint32_t* w);
  bool credit_iu(const uint32_t* w);
  bool retry_iu(const uint32_t* w);
  bool status_iu(const uint32_t* w);
  long long front_count() const { return falls_ - (level_up_ ? 0 : 1); }

  int variant_;
  Sizes sizes_;
  int devices_;
  std::vector<Exchange> exchanges_;
  std::unordered_map<uint32_t, int> ox_current_;
  std::unordered_map<uint32_t, std::vector<int>> ox_history_;
  std::unordered_map<int, int> rx_current_;
  std::unordered_map<int, std::vector<int>> rx_history_;
  std::deque<int> first_dh_waiting_;
  std::vector<Device> device_;
  std::vector<int> holding_;                       // per slice
  std::vector<std::vector<int>> window_holder_;    // per slice and window
  std::vector<std::deque<int>> admission_;         // per slice, FIRST commands not yet delivered
  std::vector<uint32_t> context_open_;             // per slice, store of a recovery not yet done, 0 for none
  std::unordered_map<int, BackendDevice> backend_;
  std::deque<std::vector<uint32_t>> executed_;     // completions formed, not yet at the pins
  bool dispatch_watched_ = false;
  bool backend_watched_ = false;
  bool delivery_watched_ = false;
  bool front_up_ = true;
  bool back_up_ = true;
  int back_epoch_ = 0;
  std::vector<bool> back_fresh_;                   // per slice: back-end up, no record of the slice since
  std::vector<bool> slice_back_down_;              // per slice: back-end loss op delivered, return op not yet
  long long outbound_serial_ = 0;
  bool front_watched_ = false;
  bool level_up_ = false;                          // the engine takes the level as low from reset
  long long falls_ = 0;                            // front count, without the modulus
  long long losses_ = 0;                           // far-end front losses
  long long losses_at_fall_ = 0;                   // far-end losses at the latest fall of the level
  std::deque<InFlight> in_flight_;                 // IUs sent and not yet on fr_iu
  std::string first_error_, last_error_;
  long long ccws_ = 0, dispatches_ = 0, statuses_ = 0, credits_ = 0;
};

}  // namespace ficon

#endif
