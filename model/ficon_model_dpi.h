#ifndef FICON_MODEL_DPI_H
#define FICON_MODEL_DPI_H

#include <stdint.h>

/* Same type as svdpi.h, so the two headers can be included in either order */
#ifndef INCLUDED_SVDPI
typedef uint32_t svBitVecVal;
#endif

#ifdef __cplusplus
extern "C" {
#endif

/* Every int result is 0 when the event is allowed and nonzero on a violation,
   whose text fm_error() then returns. Words are little-endian, word 0 first. */
int         fm_create(int variant, int window);
int         fm_channel_iu(int h, const svBitVecVal* words, int bytes);
int         fm_backend_dispatch(int h, const svBitVecVal* rec);
int         fm_backend_completion(int h, const svBitVecVal* cpl);
int         fm_channel_outbound(int h, const svBitVecVal* words, int bytes);
int         fm_engine_record(int h, const svBitVecVal* rec);
int         fm_backend_execute(int h, const svBitVecVal* cpl);
int         fm_slice_op(int h, const svBitVecVal* op);
void        fm_watch_dispatch(int h);
void        fm_watch_backend(int h);
void        fm_watch_delivery(int h);
void        fm_front_link(int h, int up);
void        fm_back_link(int h, int up);
void        fm_context_error(int h, int slice, int store);
void        fm_context_exchange(int h, int ox, int store);
void        fm_context_done(int h, int slice);
void        fm_watch_front(int h);
int         fm_front_iu(int h, const svBitVecVal* words, int bytes);
void        fm_front_level(int h, int up);
void        fm_front_ack(int h, int tag);
int         fm_park_status(int h, const svBitVecVal* status, int discarded);
int         fm_status_owed(int h, int ox);
int         fm_final(int h);
const char* fm_error(int h);
void        fm_stats(int h, long long* ccws, long long* dispatches, long long* statuses, long long* credits);

#ifdef __cplusplus
}
#endif

#endif
