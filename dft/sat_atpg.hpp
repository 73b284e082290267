// Test search for one stuck-at fault of the capture model, by SAT
#pragma once

#include <cstdint>
#include <memory>
#include <utility>
#include <vector>

#include "circuit.hpp"

namespace atpg {

// What the search may use: the test constraints as they stand, the macros opened (outputs
// settable, inputs observed), or the macros opened and the held inputs, resets and scan_en
// free. Tie cells and the capture clock stay as they are in every mode.
enum class Search { Constrained, MacrosOpen, Relaxed };

enum class Outcome { Test, Untestable, Aborted };

// Values a test needs; every value not named is free.
struct Cube {
  std::vector<std::pair<int, int>> inputs;  // (input port index, value), free inputs only
  std::vector<std::pair<int, int>> state;   // (flop node, loaded Q value)
};

class TestSearch {
 public:
  explicit TestSearch(const Circuit &circuit);
  ~TestSearch();
  // cube is filled only for Outcome::Test. With assumed (by net, -1 where free), the search looks
  // only for a test that agrees with the values given to sources; Untestable then means no such test.
  Outcome search(int fault, Search mode, int64_t conflict_limit, Cube *cube,
                 const std::vector<int8_t> *assumed = nullptr);

  // The same with the good machine's nets given values as well, (net, value); with fault -1 no
  // fault is searched and the cube only sets those nets.
  Outcome search_with(int fault, const std::vector<std::pair<int, int>> &required, int64_t conflict_limit,
                      Cube *cube);

 private:
  struct Impl;
  std::unique_ptr<Impl> impl_;
};

}  // namespace atpg
