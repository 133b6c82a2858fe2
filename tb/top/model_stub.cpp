// Stand-in for the reference model: accepts every event and fails every test at the end.
#include "ficon_model_dpi.h"

extern "C" {
int fm_create(int, int) { return 0; }
int fm_channel_iu(int, const svBitVecVal*, int) { return 0; }
int fm_backend_dispatch(int, const svBitVecVal*) { return 0; }
int fm_backend_completion(int, const svBitVecVal*) { return 0; }
int fm_channel_outbound(int, const svBitVecVal*, int) { return 0; }
int fm_engine_record(int, const svBitVecVal*) { return 0; }
int fm_backend_execute(int, const svBitVecVal*) { return 0; }
int fm_slice_op(int, const svBitVecVal*) { return 0; }
void fm_watch_dispatch(int) {}
void fm_watch_backend(int) {}
void fm_watch_delivery(int) {}
void fm_front_link(int, int) {}
void fm_back_link(int, int) {}
void fm_context_error(int, int, int) {}
void fm_context_exchange(int, int, int) {}
void fm_context_done(int, int) {}
void fm_watch_front(int) {}
int fm_front_iu(int, const svBitVecVal*, int) { return 0; }
void fm_front_level(int, int) {}
void fm_front_ack(int, int) {}
int fm_park_status(int, const svBitVecVal*, int) { return 0; }
int fm_status_owed(int, int) { return 0; }
int fm_final(int) { return 1; }
const char* fm_error(int) { return "stub model: nothing was checked"; }
void fm_stats(int, long long* a, long long* b, long long* c, long long* d) { *a = *b = *c = *d = 0; }
}
