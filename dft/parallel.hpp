// Work sharing over a fixed list of items
#pragma once

#include <algorithm>
#include <atomic>
#include <exception>
#include <mutex>
#include <thread>
#include <vector>

namespace atpg {

// Calls function(item, worker) for every item. Items are handed out dynamically, so a result
// must depend on the item alone when the outcome has to be reproducible.
template <class Function>
void parallel_for(int count, int threads, Function &&function) {
  if (threads <= 1 || count <= 1) {
    for (int item = 0; item < count; ++item) function(item, 0);
    return;
  }
  std::atomic<int> next{0};
  std::exception_ptr failure;
  std::mutex lock;
  auto work = [&](int worker) {
    try {
      for (int item = next++; item < count; item = next++) function(item, worker);
    } catch (...) {
      std::lock_guard<std::mutex> guard(lock);
      if (!failure) failure = std::current_exception();
      next = count;
    }
  };
  std::vector<std::thread> pool;
  int used = std::min(threads, count);
  for (int worker = 1; worker < used; ++worker) pool.emplace_back(work, worker);
  work(0);
  for (std::thread &thread : pool) thread.join();
  if (failure) std::rethrow_exception(failure);
}

}  // namespace atpg
