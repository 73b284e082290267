// Cross-check of the simulators against a plain one-pattern, one-fault evaluation
#pragma once

#include <cstdint>

#include "simulate.hpp"

namespace atpg {

// Returns the number of disagreements found; meant for small models.
int self_check(const Network &network, uint64_t seed, int threads);

}  // namespace atpg
