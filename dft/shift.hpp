// Faults that disturb the shift, and their simulation over the whole test procedure
#pragma once

#include <cstdint>
#include <set>
#include <vector>

#include "patterns.hpp"
#include "simulate.hpp"

namespace atpg {

// Good values of a shift cycle: scan_in X, free inputs 0, every flop X.
Frame shift_frame(const Network &network);

// A fault disturbs the shift if, in the shift frame, it turns a known value at a shift sink
// into anything else, or if it has a path to a sink whose good value is X. The sinks are
// the flops' SCD, SCE, CLK and RESET_B pins, the clock gates' SCE and CLK pins, and the
// scan_out ports; D and GATE are added where SCE is not 1. Any other fault leaves the load
// and unload exact, so the one-cycle model decides it.
std::vector<char> find_shift_affecting(const Network &network, int threads);

// Throws unless every chain is the path the netlist shifts along in the shift frame, through
// buffers and inverters, with the load and unload inversions the model gives.
void check_chains(const Network &network);

struct ProcedureStats {
  bool progress = false;        // a line on stderr after each stretch of patterns
  int64_t group_rounds = 0;     // patterns simulated, summed over the groups of machines
  int64_t shift_cycles = 0;
  int repacks = 0;
  int irregular_flops = 0;      // chain flops whose shift the chain alone does not decide
  int never_known = 0;          // faults shown undetectable before simulation
  int frozen = 0;               // faults simulated with a frozen flop at 0 and at 1
  std::vector<int> stopped_faults;  // faults whose simulation ended early, left undetected
  std::set<int> unknown_only;   // undetected faults that met an X against a known expected bit
};

// Applies the patterns cycle by cycle as the tester does (start, loads overlapping the
// unloads, captures and resets, last unload) with 63 faulty machines and the good one per
// word. Returns the first detecting pattern of each listed fault, or -1. Throws if the good
// machine ever disagrees with a known expected bit. A fault still undetected after limit
// patterns (0: no limit), or a heavy one after the first 32 in a run with a limit, is no longer
// simulated. With every given, no fault is dropped and
// every detecting pattern is listed; for a fault simulated with a frozen flop at 0 and at 1
// these are the patterns that detect it in both.
std::vector<int> simulate_procedure(const Network &network, const std::vector<Pattern> &patterns,
                                    const std::vector<Response> &responses, const std::vector<int> &faults,
                                    int threads, int limit, ProcedureStats *stats,
                                    std::vector<std::vector<int>> *every = nullptr);

}  // namespace atpg
