#ifndef FICON_TRACE_FUZZ_HPP
#define FICON_TRACE_FUZZ_HPP

#include <string>

namespace ficon {

struct FuzzConfig {
  int variant = 0;
  unsigned seed = 1;
  int exchanges = 300;
  int max_open = 10;
  int devices = 6;            // devices 0..devices-1, so exchanges collide
  int slots = 64;             // per slice, in both the emulator and the model
  int park = 4;
  int ack_window = 4;         // statuses delivered but not yet acknowledged
  int percent_retry = 4;
  int percent_error = 2;
  int percent_abort = 5;
  int per_mille_loss = 0;     // chance per step that a link goes down
  bool out_of_order = true;
  bool engine_fault = false;  // the emulated engine dispatches one CCW out of device order
  bool backend_fault = false; // the emulated back-end runs one held record
  bool watch_delivery = false; // the emulated classifier reports every op it delivers to a slice
  std::string* transcript = nullptr;  // pin events as scenario lines, when given
};

// Runs an emulated engine, channel and back-end on random interleavings and feeds the pin
// events to the model. Returns an empty string when the model accepted the whole run.
std::string fuzz_run(const FuzzConfig& config);

}  // namespace ficon

#endif
