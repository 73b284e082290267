// Cross-check of the simulators against a plain one-pattern, one-fault evaluation
#pragma once

#include <cstdint>
#include <string>

#include "simulate.hpp"

namespace atpg {

// Returns the number of disagreements found; meant for small models.
int self_check(const Network &network, uint64_t seed, int threads);

// Checks the classes of a fault file (and of a transition fault file, if given) and the first
// detecting patterns against a plain evaluation and the pattern file; returns the number of
// disagreements. Small models only.
int check_classes(const Network &network, const std::string &faults, const std::string &patterns,
                  const std::string &transition_faults = "");

}  // namespace atpg
