// Launch-on-capture transition faults: the fault list, their simulation and the two-cycle model
// that the test search runs on
#pragma once

#include <string>
#include <vector>

#include "circuit.hpp"
#include "simulate.hpp"

namespace atpg {

struct TransitionFault {
  int node;
  int pin;          // -1 for the output
  int rise;         // 1 slow-to-rise: 0 before the launch edge and 1 after it
  int equivalents;
  bool clock;       // on the clock network of clk
};

// A three-input cell that passes its first or second input as the third selects, as the clock
// multiplexer does, whatever redundant terms its function carries
bool is_clock_mux(const CellType &type);

// One fault of each direction at every pin that carries stuck-at faults, merged only through
// buffers, inverters and fanout-free connections.
std::vector<TransitionFault> transition_faults(const Network &network);

int site_net(const Circuit &circuit, const TransitionFault &fault);
std::string transition_label(const Circuit &circuit, const TransitionFault &fault);

// Patterns of a block of launch and capture frames that detect the fault at a chain flop after
// the capture edge. A clock-network site slow to rise misses the launch edge behind it, one slow
// to fall misses the capture edge.
uint64_t detect_transition(FaultSimulator &simulator, const Circuit &circuit, const TransitionFault &fault,
                           const Frame &launch, const Frame &capture);

// Both cycles as one circuit: the loaded state drives a copy of the logic for the launch cycle,
// whose next states drive a second copy for the capture cycle, and each chain flop observes the
// next state of the capture cycle. Inputs, constants and macro outputs are shared.
struct Unrolled {
  Circuit circuit;
  std::vector<int> launch_net;     // by net of the model
  std::vector<int> capture_net;
  std::vector<int> launch_node;    // gates and clock gates; for a flop, its launch next-state gate
  std::vector<int> capture_node;   // gates, clock gates, macro inputs; for a flop, its capture one
  std::vector<int> q_buffer;       // by flop node, the buffer through which its launched Q is read
  std::vector<int> flop_of_node;   // flop index by node of the unrolled circuit, else -1
};

Unrolled unroll(const Circuit &circuit);

// The stuck-at fault of the unrolled circuit that stands for a transition fault (node -1 where
// there is none) and the launch-cycle value that the site must hold (net -1 for none).
struct TransitionTarget {
  Fault fault;
  int launch_net;
  int launch_value;
};

TransitionTarget target_of(const Unrolled &unrolled, const Circuit &circuit, const TransitionFault &fault);

}  // namespace atpg
