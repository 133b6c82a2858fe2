#include "ficon_model_dpi.h"

#include <algorithm>
#include <memory>
#include <vector>

#include "ficon_model.hpp"

namespace {

std::vector<std::unique_ptr<ficon::FiconModel>> models;

ficon::FiconModel* model(int h) {
  if (h < 0 || h >= static_cast<int>(models.size())) return nullptr;
  return models[h].get();
}

// Copy a packed vector into whole words, so short IUs read zeros past their end
template <int N>
struct Words {
  uint32_t word[N] = {};
  Words(const svBitVecVal* source, int count) {
    std::copy(source, source + std::min(count, N), word);
  }
};

int result(bool ok) { return ok ? 0 : 1; }

}  // namespace

extern "C" {

int fm_create(int variant, int window) {
  if ((variant != 0 && variant != 1) || window < 1) return -1;
  ficon::Sizes sizes;
  sizes.window = window;
  models.push_back(std::make_unique<ficon::FiconModel>(variant, sizes));
  return static_cast<int>(models.size()) - 1;
}

int fm_channel_iu(int h, const svBitVecVal* words, int bytes) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<10> iu(words, std::max(0, std::min(bytes, 40) + 3) / 4);
  return result(m->channel_iu(iu.word, bytes));
}

int fm_backend_dispatch(int h, const svBitVecVal* rec) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<8> record(rec, 8);
  return result(m->backend_record(record.word));
}

int fm_backend_completion(int h, const svBitVecVal* cpl) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<3> completion(cpl, 3);
  return result(m->backend_completion(completion.word));
}

int fm_channel_outbound(int h, const svBitVecVal* words, int bytes) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<4> iu(words, std::max(0, std::min(bytes, 16) + 3) / 4);
  return result(m->channel_outbound(iu.word, bytes));
}

int fm_engine_record(int h, const svBitVecVal* rec) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<8> record(rec, 8);
  return result(m->engine_record(record.word));
}

int fm_backend_execute(int h, const svBitVecVal* cpl) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<3> completion(cpl, 3);
  return result(m->backend_execute(completion.word));
}

int fm_slice_op(int h, const svBitVecVal* op) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<5> words(op, 5);
  return result(m->slice_op(words.word));
}

void fm_watch_dispatch(int h) {
  if (ficon::FiconModel* m = model(h)) m->watch_dispatch();
}

void fm_watch_backend(int h) {
  if (ficon::FiconModel* m = model(h)) m->watch_backend();
}

void fm_watch_delivery(int h) {
  if (ficon::FiconModel* m = model(h)) m->watch_delivery();
}

void fm_front_link(int h, int up) {
  if (ficon::FiconModel* m = model(h)) m->front_link(up != 0);
}

void fm_back_link(int h, int up) {
  if (ficon::FiconModel* m = model(h)) m->back_link(up != 0);
}

void fm_context_error(int h, int slice, int store) {
  if (ficon::FiconModel* m = model(h)) m->context_error(slice, static_cast<uint32_t>(store));
}

void fm_context_exchange(int h, int ox, int store) {
  if (ficon::FiconModel* m = model(h)) m->context_exchange(static_cast<uint16_t>(ox), static_cast<uint32_t>(store));
}

void fm_context_done(int h, int slice) {
  if (ficon::FiconModel* m = model(h)) m->context_done(slice);
}

void fm_watch_front(int h) {
  if (ficon::FiconModel* m = model(h)) m->watch_front();
}

int fm_front_iu(int h, const svBitVecVal* words, int bytes) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<10> iu(words, std::max(0, std::min(bytes, 40) + 3) / 4);
  return result(m->front_iu(iu.word, bytes));
}

void fm_front_level(int h, int up) {
  if (ficon::FiconModel* m = model(h)) m->front_level(up != 0);
}

void fm_front_ack(int h, int tag) {
  if (ficon::FiconModel* m = model(h)) m->front_ack(tag);
}

int fm_park_status(int h, const svBitVecVal* status, int discarded) {
  ficon::FiconModel* m = model(h);
  if (!m) return 1;
  Words<4> words(status, 4);
  return result(m->park_status(words.word, discarded != 0));
}

int fm_status_owed(int h, int ox) {
  ficon::FiconModel* m = model(h);
  return m && m->status_owed(static_cast<uint16_t>(ox)) ? 1 : 0;
}

int fm_final(int h) {
  ficon::FiconModel* m = model(h);
  return m ? result(m->final_check()) : 1;
}

const char* fm_error(int h) {
  ficon::FiconModel* m = model(h);
  return m ? m->first_error().c_str() : "no model with this handle";
}

void fm_stats(int h, long long* ccws, long long* dispatches, long long* statuses, long long* credits) {
  ficon::FiconModel* m = model(h);
  *ccws = m ? m->ccws() : 0;
  *dispatches = m ? m->dispatches() : 0;
  *statuses = m ? m->statuses() : 0;
  *credits = m ? m->credits() : 0;
}

}
