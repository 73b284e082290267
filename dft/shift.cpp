#include "shift.hpp"

#include <algorithm>
#include <chrono>
#include <iterator>
#include <cstdio>
#include <memory>
#include <stdexcept>
#include <string>

#include "parallel.hpp"

namespace atpg {

namespace {

bool combinational(const Node &node) { return node.kind == Kind::Gate || node.kind == Kind::ClockGate; }
bool is_unknown(Value value) { return known(value) != ~0ull; }

bool is_sink_pin(const Network &network, const Frame &frame, int node, int pin) {
  const Node &item = network.circuit.nodes[node];
  const int *inputs = network.inputs_of(node);
  if (item.kind == Kind::Flop)
    return pin != FlopD || !same(frame.nets[inputs[FlopSce]], kOne);
  if (item.kind == Kind::ClockGate)
    return pin != GateEnable || !same(frame.nets[inputs[GateSce]], kOne);
  return false;
}

}  // namespace

Frame shift_frame(const Network &network) {
  Frame frame;
  std::vector<Value> free_values(network.free_inputs.size(), kZero);
  std::vector<Value> state(network.circuit.flops.size(), kUnknown);
  set_sources(network, Cycle::Shift, free_values, state, frame);
  evaluate_frame(network, frame);
  return frame;
}

std::vector<char> find_shift_affecting(const Network &network, int threads) {
  const Circuit &circuit = network.circuit;
  Frame frame = shift_frame(network);

  // nets with a path to a sink whose shift value is X
  std::vector<char> reaches(network.nets(), 0);
  std::vector<int> pending;
  auto mark = [&](int net) {
    if (!reaches[net]) {
      reaches[net] = 1;
      pending.push_back(net);
    }
  };
  for (size_t node = 0; node < circuit.nodes.size(); ++node) {
    const Node &item = circuit.nodes[node];
    for (size_t pin = 0; pin < item.inputs.size(); ++pin)
      if (is_sink_pin(network, frame, static_cast<int>(node), static_cast<int>(pin)) &&
          is_unknown(frame.nets[item.inputs[pin]]))
        mark(item.inputs[pin]);
  }
  for (int port : network.scan_out_port)
    if (is_unknown(frame.nets[circuit.outputs[port].net])) mark(circuit.outputs[port].net);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    int driver = circuit.driver[net];
    if (driver >= 0 && combinational(circuit.nodes[driver]))
      for (int input : circuit.nodes[driver].inputs) mark(input);
  }

  const int count = static_cast<int>(circuit.faults.size());
  std::vector<char> affecting(count, 0);
  std::vector<std::unique_ptr<FaultSimulator>> simulators;
  for (int worker = 0; worker < std::max(threads, 1); ++worker)
    simulators.push_back(std::make_unique<FaultSimulator>(network));
  const int chunk = 1024;
  parallel_for((count + chunk - 1) / chunk, threads, [&](int item, int worker) {
    for (int index = item * chunk; index < std::min(count, (item + 1) * chunk); ++index) {
      const Fault &fault = circuit.faults[index];
      const Node &node = circuit.nodes[fault.node];
      int site = fault.pin < 0 || combinational(node) ? node.output : -1;
      if (site >= 0 && reaches[site])
        affecting[index] = 1;
      else if (fault.pin >= 0 && is_sink_pin(network, frame, fault.node, fault.pin) &&
               is_unknown(frame.nets[node.inputs[fault.pin]]))
        affecting[index] = 1;
      else
        affecting[index] = simulators[worker]->changes_shift_sink(fault, frame);
    }
  });
  return affecting;
}

// Procedure simulation

namespace {

constexpr int kMachines = 63;
constexpr int kGoodBit = 63;

// Faults still undetected after the first patterns are weighed by the gates and flops a shift
// cycle must evaluate for them alone. In a run with a pattern limit, the heavy ones (mostly scan
// enable and clock tree faults that leave the chains at X) are simulated over the first patterns
// only.
constexpr int kWeighAfter = 4;
constexpr int kHeavyWeight = 2000;
constexpr int kHeavyPatterns = 32;
constexpr int kFaultWeight = 64;  // the shift cycle work of a fault apart from its program

bool good_agrees(Value value, int expected) {
  uint64_t zero = (value.zero >> kGoodBit) & 1, one = (value.one >> kGoodBit) & 1;
  return zero != one && one == static_cast<uint64_t>(expected);
}

struct PinForce {
  int node;
  int pin;
  uint64_t zero;
  uint64_t one;
};

// A shift cycle of one group, compiled over a small array of its own values (slots)
struct Force {
  int pin;        // -1 for the output
  uint64_t zero;  // machines forced to 0
  uint64_t one;
};

struct Step {
  Shape shape;
  const CellType *type;
  int output;
  int count;
  int first;      // into inputs
  int forces;     // into forces, -1 if no fault sits here
  int force_count;
};

struct Read {
  int flop;
  int slot;
  uint64_t zero, one;  // Q stuck in these machines
};

struct FlopStep {
  int flop;
  int pins[5];
  int forces;
  int force_count;
};

struct ShiftProgram {
  std::vector<Value> slots;
  std::vector<Step> steps;
  std::vector<int> inputs;
  std::vector<Force> forces;
  std::vector<Read> reads;
  std::vector<FlopStep> flops;  // flops not simply shifting in some machine
  std::vector<int> scan_in;     // slot by chain, -1 if unread
  std::vector<int> scan_out;    // slot by chain
};

struct Group {
  std::vector<int> members;     // bit i: index into the fault list
  uint64_t alive = 0;
  std::vector<std::vector<Value>> rings;  // by chain; position p at slot (head + p) % length
  std::vector<int> heads;
  std::vector<Value> loose;     // flops off the chains
  bool prepared = false;
  ShiftProgram program;
};

// Where a flop's state is kept
struct FlopRef {
  int chain;      // -1 off the chains
  int position;   // or index among the loose flops
  int q_net;
  int node;
  uint8_t invert;
};

struct Scratch {
  std::vector<Value> nets;
  std::vector<uint8_t> site;                    // by node, a fault of the group sits there
  std::vector<uint64_t> force_zero, force_one;  // output faults, by net
  std::vector<int> forced_nets;
  std::vector<int> pin_first;                   // by node, into pins
  std::vector<PinForce> pins;
  std::vector<uint32_t> net_mark, net_seen;
  std::vector<int> slot_of;                     // by net, valid where net_seen is the stamp
  uint32_t stamp = 0;
  std::vector<Value> next;
};

class Procedure {
 public:
  Procedure(const Network &network, const std::vector<Pattern> &patterns, const std::vector<Response> &responses);
  std::vector<int> run(const std::vector<int> &faults, int threads, int limit, ProcedureStats *stats,
                       std::vector<std::vector<int>> *every);

 private:
  // bench cycles
  void round(Group &group, int index, Scratch &scratch, std::vector<int> &first);
  void full_cycle(Group &group, Cycle cycle, const Pattern *pattern, const Response *strobe, int index,
                  Scratch &scratch, std::vector<int> &first);
  void record(Group &group, uint64_t detected, int pattern, std::vector<int> &first);
  void mark_possible(const Group &group, uint64_t unknown);
  [[noreturn]] void report_disagreement(Value value, int expected, int pattern, const std::string &where) const;

  // machine state
  Value stored(const Group &group, int flop) const;
  void store(Group &group, int flop, Value value) const;
  void read_q(const Group &group, int flop, Scratch &scratch) const;

  // evaluation with the group's faults in place
  void inject(const Group &group, const std::vector<int> &faults, Scratch &scratch) const;
  void clear(const Group &group, const std::vector<int> &faults, Scratch &scratch) const;
  Value forced(int net, Value value, const Scratch &scratch) const {
    uint64_t zero = scratch.force_zero[net], one = scratch.force_one[net];
    if (zero | one) value = force(force(value, zero, 0), one, 1);
    return value;
  }
  void evaluate(int node, Scratch &scratch) const;
  Value flop_next(const Group &group, int flop, Scratch &scratch) const;
  void prepare(Group &group, const std::vector<int> &faults, Scratch &scratch) const;
  std::pair<int, int> trace_back(int net) const;
  bool never_known(const Fault &fault, FaultSimulator &simulator) const;
  int frozen_flop(const Fault &fault, FaultSimulator &simulator) const;
  bool from_macro(int net) const;
  std::vector<Group> repack(std::vector<Group> &groups, const std::vector<int> &weight, int workers) const;

  const Network &network_;
  const Circuit &circuit_;
  const std::vector<Pattern> &patterns_;
  const std::vector<Response> &responses_;
  Frame shift_;
  std::vector<Frame> other_frames_;     // start, capture and reset, with every flop and free input X
  std::vector<char> output_net_;
  int length_;
  std::vector<int> rank_;               // by node, place in the evaluation order
  std::vector<FlopRef> refs_;           // by flop
  std::vector<int> constant_nodes_;      // macro outputs and constants
  std::vector<std::vector<uint8_t>> chain_invert_;  // load inversion by position
  std::vector<int> scan_in_net_, scan_out_net_;
  std::vector<char> always_affected_;   // by flop
  std::vector<int> loose_flops_;
  int irregular_ = 0;                   // chain flops that do not simply shift
  std::vector<std::vector<int>> *every_ = nullptr;
  std::vector<char> possible_;  // by machine: an X met a known expected bit
};

Procedure::Procedure(const Network &network, const std::vector<Pattern> &patterns,
                     const std::vector<Response> &responses)
    : network_(network), circuit_(network.circuit), patterns_(patterns), responses_(responses) {
  shift_ = shift_frame(network);
  length_ = shift_length(circuit_);
  for (Cycle cycle : {Cycle::Start, Cycle::Capture, Cycle::Reset}) {
    Frame frame;
    set_sources(network, cycle, std::vector<Value>(network.free_inputs.size(), kUnknown),
                std::vector<Value>(circuit_.flops.size(), kUnknown), frame);
    evaluate_frame(network, frame);
    other_frames_.push_back(std::move(frame));
  }
  for (size_t node = 0; node < circuit_.nodes.size(); ++node)
    if (circuit_.nodes[node].kind == Kind::MacroOut || circuit_.nodes[node].kind == Kind::Const)
      constant_nodes_.push_back(static_cast<int>(node));
  output_net_.assign(network.nets(), 0);
  for (const Port &port : circuit_.outputs) output_net_[port.net] = 1;
  rank_.assign(circuit_.nodes.size(), -1);
  for (size_t index = 0; index < network.order.size(); ++index) rank_[network.order[index]] = static_cast<int>(index);

  const int flops = static_cast<int>(circuit_.flops.size());
  refs_.resize(flops);
  for (int flop = 0; flop < flops; ++flop) {
    int node = circuit_.flops[flop];
    refs_[flop] = {-1, -1, circuit_.nodes[node].output, node, 0};
  }
  always_affected_.assign(flops, 0);
  for (size_t chain = 0; chain < circuit_.chains.size(); ++chain) {
    const Chain &item = circuit_.chains[chain];
    chain_invert_.emplace_back();
    for (int position = 0; position < item.length; ++position) {
      int flop = network.flop_index[item.links[position].flop];
      refs_[flop].chain = static_cast<int>(chain);
      refs_[flop].position = position;
      refs_[flop].invert = static_cast<uint8_t>(item.links[position].load_invert & 1);
      chain_invert_.back().push_back(static_cast<uint8_t>(item.links[position].load_invert & 1));
    }
    scan_in_net_.push_back(circuit_.inputs[network.scan_in_port[chain]].net);
    scan_out_net_.push_back(circuit_.outputs[network.scan_out_port[chain]].net);
  }
  for (int flop = 0; flop < flops; ++flop)
    if (refs_[flop].chain < 0) {
      refs_[flop].position = static_cast<int>(loose_flops_.size());
      loose_flops_.push_back(flop);
      always_affected_[flop] = 1;
    }

  // The chains must be the paths the netlist shifts along, with the inversions on them.
  for (size_t chain = 0; chain < circuit_.chains.size(); ++chain) {
    const Chain &item = circuit_.chains[chain];
    const std::vector<uint8_t> &invert = chain_invert_[chain];
    auto where = [&](int position) {
      return "chain " + std::to_string(chain) + " position " + std::to_string(position) + " (" +
             circuit_.nodes[item.links[position].flop].instance + ")";
    };
    for (int position = 0; position < item.length; ++position) {
      int node = item.links[position].flop;
      int flop = network.flop_index[node];
      const int *pins = network.inputs_of(node);
      auto traced = trace_back(pins[FlopScd]);
      int source = position == 0 ? scan_in_net_[chain] : circuit_.nodes[item.links[position - 1].flop].output;
      int parity = position == 0 ? invert[0] : invert[position] ^ invert[position - 1];
      bool regular = traced.first >= 0 && same(shift_.nets[pins[FlopSce]], kOne) &&
                     same(shift_.nets[pins[FlopClk]], kOne) && same(shift_.nets[pins[FlopResetB]], kOne);
      if (traced.first >= 0 && traced.first != source)
        throw std::runtime_error(where(position) + ": SCD is fed from " + circuit_.net_names[traced.first] +
                                 ", not from " + circuit_.net_names[source]);
      if (traced.first >= 0 && traced.second != parity)
        throw std::runtime_error(where(position) + ": the load inversion disagrees with the scan path");
      if (!regular) {
        always_affected_[flop] = 1;
        ++irregular_;
      }
    }
    auto traced = trace_back(scan_out_net_[chain]);
    int last = item.length - 1;
    if (traced.first != circuit_.nodes[item.links[last].flop].output)
      throw std::runtime_error("chain " + std::to_string(chain) + ": " + item.scan_out +
                               " is not fed from the last flop through buffers and inverters");
    for (int position = 0; position < item.length; ++position)
      if ((item.links[position].unload_invert & 1) != (invert[last] ^ invert[position] ^ traced.second))
        throw std::runtime_error(where(position) + ": the unload inversion disagrees with the scan path");
  }
}

// Follows a net back through gates that pass their one X input in the shift frame, straight or
// inverted, and returns the net reached (an input or a flop Q) and the inversion, or -1.
std::pair<int, int> Procedure::trace_back(int net) const {
  int parity = 0;
  for (size_t step = 0; step <= circuit_.nodes.size(); ++step) {
    int driver = circuit_.driver[net];
    if (driver < 0 || circuit_.nodes[driver].kind == Kind::Flop) return {net, parity};
    const Node &node = circuit_.nodes[driver];
    if (node.kind != Kind::Gate) return {-1, 0};
    int data = -1;
    for (int input : node.inputs)
      if (is_unknown(shift_.nets[input])) {
        if (data >= 0 && data != input) return {-1, 0};
        data = input;
      }
    if (data < 0) return {-1, 0};
    Value values[16];
    Value result[2];
    for (int value = 0; value < 2; ++value) {
      for (size_t pin = 0; pin < node.inputs.size(); ++pin)
        values[pin] = node.inputs[pin] == data ? constant(value) : shift_.nets[node.inputs[pin]];
      result[value] = evaluate_type(circuit_.types[node.type], values);
    }
    if (same(result[0], kOne) && same(result[1], kZero))
      parity ^= 1;
    else if (!same(result[0], kZero) || !same(result[1], kOne))
      return {-1, 0};
    net = data;
  }
  return {-1, 0};
}

// Whether a net is a macro output through buffers and inverters, so X in every cycle
bool Procedure::from_macro(int net) const {
  for (size_t step = 0; step <= circuit_.nodes.size(); ++step) {
    int driver = circuit_.driver[net];
    if (driver < 0) return false;
    if (circuit_.nodes[driver].kind == Kind::MacroOut) return true;
    Shape shape = network_.shapes[driver];
    if (shape != Shape::Buffer && shape != Shape::Inverter) return false;
    net = network_.inputs_of(driver)[0];
  }
  return false;
}

// Faults whose machine can never hold a known value that the good machine holds the other
// way, so no pattern can detect them; they are not simulated. In every cycle each value of
// such a machine either equals the good one or one of the two is X, and the Kleene functions
// keep that so. Two kinds are found:
// - a clock stuck at 0 that only reaches the clock pins of flops that are never reset, which
//   then keep their unknown start value;
// - a fault that only reaches SCE pins of flops whose D is a macro output, since SCE then
//   chooses between the good value and X.
bool Procedure::never_known(const Fault &fault, FaultSimulator &simulator) const {
  const Node &site = circuit_.nodes[fault.node];
  std::vector<std::pair<int, int>> clocks;
  std::vector<int> pending;
  std::vector<char> seen;
  auto reach = [&](int net) {
    if (seen.empty()) seen.assign(network_.nets(), 0);
    if (!seen[net]) {
      seen[net] = 1;
      pending.push_back(net);
    }
  };
  auto reach_pin = [&](int node, int pin) {
    const Node &item = circuit_.nodes[node];
    if (item.kind == Kind::Flop) {
      if (pin == FlopSce && from_macro(network_.inputs_of(node)[FlopD])) return true;
      if (pin != FlopClk) return false;
      clocks.push_back({node, pin});
    } else if (combinational(item)) {
      reach(item.output);
    }
    return true;
  };
  if (fault.pin < 0)
    reach(site.output);
  else if (!reach_pin(fault.node, fault.pin))
    return false;
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    if (output_net_[net]) return false;
    for (const auto &load : circuit_.loads[net])
      if (!reach_pin(load.first, load.second)) return false;
  }
  if (clocks.empty()) return true;
  if (fault.value != 0) return false;
  for (const Frame *frame : {&shift_, &other_frames_[0], &other_frames_[1], &other_frames_[2]}) {
    for (const auto &clock : clocks) {
      Value reset_b = frame->nets[network_.inputs_of(clock.first)[FlopResetB]];
      if (!same(reset_b, kOne)) return false;
    }
    for (Value value : simulator.pin_values(fault, *frame, clocks))
      if (!same(value, kZero)) return false;
  }
  return true;
}

// A fault that holds the clock of some chain flops at 0 in every cycle freezes them at their
// start value, which X hides, so the scan data behind them is X at scan_out. The machine is
// then simulated twice, with the frozen flop nearest scan_out started at 0 and at 1 and every
// other flop at X, and a pattern detects the fault only if it does so in both. This is exact
// for any start state: every start state is covered by one of the two runs, and three-valued
// simulation only ever turns a value that all covered states share into X, never into the
// wrong value. With that flop frozen at v, the chain test unloads v through the flops after
// it, against 0011 in the good machine, so both runs show a known difference.
int Procedure::frozen_flop(const Fault &fault, FaultSimulator &simulator) const {
  std::vector<std::pair<int, int>> clocks;
  std::vector<int> pending;
  std::vector<char> seen(network_.nets(), 0);
  auto reach_pin = [&](int node, int pin) {
    const Node &item = circuit_.nodes[node];
    if (item.kind == Kind::Flop && pin == FlopClk && refs_[network_.flop_index[node]].chain >= 0) {
      clocks.push_back({node, pin});
    } else if (combinational(item) && !seen[item.output]) {
      seen[item.output] = 1;
      pending.push_back(item.output);
    }
  };
  if (fault.pin >= 0) {
    reach_pin(fault.node, fault.pin);
  } else {
    seen[circuit_.nodes[fault.node].output] = 1;
    pending.push_back(circuit_.nodes[fault.node].output);
  }
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    for (const auto &load : circuit_.loads[net]) reach_pin(load.first, load.second);
  }
  if (clocks.empty()) return -1;
  std::vector<char> stopped(clocks.size(), 1);
  for (const Frame *frame : {&shift_, &other_frames_[0], &other_frames_[1], &other_frames_[2]}) {
    std::vector<Value> values = simulator.pin_values(fault, *frame, clocks);
    for (size_t item = 0; item < clocks.size(); ++item)
      if (!same(values[item], kZero)) stopped[item] = 0;
  }
  int best = -1, best_distance = 0;
  for (size_t item = 0; item < clocks.size(); ++item) {
    if (!stopped[item]) continue;
    int flop = network_.flop_index[clocks[item].first];
    const FlopRef &ref = refs_[flop];
    int distance = circuit_.chains[ref.chain].length - 1 - ref.position;
    if (best < 0 || distance < best_distance || (distance == best_distance && flop < best)) {
      best = flop;
      best_distance = distance;
    }
  }
  return best;
}

Value Procedure::stored(const Group &group, int flop) const {
  const FlopRef &ref = refs_[flop];
  if (ref.chain < 0) return group.loose[ref.position];
  const std::vector<Value> &ring = group.rings[ref.chain];
  size_t slot = group.heads[ref.chain] + ref.position;
  if (slot >= ring.size()) slot -= ring.size();
  return ref.invert ? value_not(ring[slot]) : ring[slot];
}

void Procedure::store(Group &group, int flop, Value value) const {
  const FlopRef &ref = refs_[flop];
  if (ref.chain < 0) {
    group.loose[ref.position] = value;
    return;
  }
  std::vector<Value> &ring = group.rings[ref.chain];
  size_t slot = group.heads[ref.chain] + ref.position;
  if (slot >= ring.size()) slot -= ring.size();
  ring[slot] = ref.invert ? value_not(value) : value;
}

void Procedure::read_q(const Group &group, int flop, Scratch &scratch) const {
  const FlopRef &ref = refs_[flop];
  Value value = stored(group, flop);
  scratch.nets[ref.q_net] = scratch.site[ref.node] ? forced(ref.q_net, value, scratch) : value;
}

void Procedure::inject(const Group &group, const std::vector<int> &faults, Scratch &scratch) const {
  scratch.pins.clear();
  for (size_t bit = 0; bit < group.members.size(); ++bit) {
    const Fault &fault = circuit_.faults[faults[group.members[bit]]];
    uint64_t mask = 1ull << bit;
    scratch.site[fault.node] = 1;
    if (fault.pin < 0) {
      int net = circuit_.nodes[fault.node].output;
      (fault.value ? scratch.force_one : scratch.force_zero)[net] |= mask;
      scratch.forced_nets.push_back(net);
    } else {
      scratch.pins.push_back({fault.node, fault.pin, fault.value ? 0 : mask, fault.value ? mask : 0});
    }
  }
  std::sort(scratch.pins.begin(), scratch.pins.end(),
            [](const PinForce &a, const PinForce &b) { return a.node < b.node; });
  for (size_t index = scratch.pins.size(); index-- > 0;) scratch.pin_first[scratch.pins[index].node] = static_cast<int>(index);
}

void Procedure::clear(const Group &group, const std::vector<int> &faults, Scratch &scratch) const {
  for (int member : group.members) scratch.site[circuit_.faults[faults[member]].node] = 0;
  for (int net : scratch.forced_nets) scratch.force_zero[net] = scratch.force_one[net] = 0;
  scratch.forced_nets.clear();
  for (const PinForce &pin : scratch.pins) scratch.pin_first[pin.node] = -1;
  scratch.pins.clear();
}

void Procedure::evaluate(int node, Scratch &scratch) const {
  const int output = network_.output_net[node];
  if (!scratch.site[node]) {
    scratch.nets[output] = evaluate_node(network_, node, scratch.nets.data());
    return;
  }
  Value result;
  int first = scratch.pin_first[node];
  if (first < 0) {
    result = evaluate_node(network_, node, scratch.nets.data());
  } else {
    Value values[16];
    const int *inputs = network_.inputs_of(node);
    const int count = network_.input_count(node);
    for (int pin = 0; pin < count; ++pin) values[pin] = scratch.nets[inputs[pin]];
    for (size_t index = first; index < scratch.pins.size() && scratch.pins[index].node == node; ++index) {
      const PinForce &pin = scratch.pins[index];
      values[pin.pin] = force(force(values[pin.pin], pin.zero, 0), pin.one, 1);
    }
    result = evaluate_inputs(network_, node, values);
  }
  scratch.nets[output] = forced(output, result, scratch);
}

Value Procedure::flop_next(const Group &group, int flop, Scratch &scratch) const {
  const int node = refs_[flop].node;
  const int *inputs = network_.inputs_of(node);
  const Value *nets = scratch.nets.data();
  Value values[5] = {nets[inputs[0]], nets[inputs[1]], nets[inputs[2]], nets[inputs[3]], nets[inputs[4]]};
  if (scratch.site[node])
    for (int index = scratch.pin_first[node];
         index >= 0 && index < static_cast<int>(scratch.pins.size()) && scratch.pins[index].node == node; ++index) {
      const PinForce &pin = scratch.pins[index];
      values[pin.pin] = force(force(values[pin.pin], pin.zero, 0), pin.one, 1);
    }
  return next_state(values[FlopD], values[FlopScd], values[FlopSce], values[FlopClk], values[FlopResetB],
                    stored(group, flop));
}

// Finds what a shift cycle must evaluate: the flops whose shift pins some fault of the group
// can reach, and the gates feeding those pins and the scan_out ports. Every other flop just
// takes the bit of its predecessor, which the ring rotation does.
void Procedure::prepare(Group &group, const std::vector<int> &faults, Scratch &scratch) const {
  if (++scratch.stamp == 0) {
    std::fill(scratch.net_mark.begin(), scratch.net_mark.end(), 0);
    std::fill(scratch.net_seen.begin(), scratch.net_seen.end(), 0);
    scratch.stamp = 1;
  }
  const uint32_t stamp = scratch.stamp;
  const int flops = static_cast<int>(circuit_.flops.size());
  std::vector<char> affected(always_affected_.begin(), always_affected_.end());
  std::vector<char> needs_d(flops, 0);
  std::vector<int> gate_needed;  // clock gates whose SCE a fault reaches

  std::vector<int> pending;
  auto reach = [&](int net) {
    if (scratch.net_mark[net] != stamp) {
      scratch.net_mark[net] = stamp;
      pending.push_back(net);
    }
  };
  auto reach_pin = [&](int node, int pin) {
    const Node &item = circuit_.nodes[node];
    if (item.kind == Kind::Flop && pin != FlopD) {
      int flop = network_.flop_index[node];
      affected[flop] = 1;
      if (pin == FlopSce) needs_d[flop] = 1;
    } else if (combinational(item)) {
      if (item.kind == Kind::ClockGate && pin == GateSce) gate_needed.push_back(node);
      reach(item.output);
    }
  };
  for (int member : group.members) {
    const Fault &fault = circuit_.faults[faults[member]];
    if (fault.pin < 0)
      reach(circuit_.nodes[fault.node].output);
    else
      reach_pin(fault.node, fault.pin);
  }
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    for (const auto &load : circuit_.loads[net]) reach_pin(load.first, load.second);
  }

  // Gates behind the pins that matter, seen from the shift sinks. A net the faults cannot reach
  // and whose shift frame value is known keeps that value whatever the state, so the search
  // stops there. Where a clock gate's SCE stays 1, its GATE input is not needed.
  std::sort(gate_needed.begin(), gate_needed.end());
  std::vector<std::pair<int, Force>> site_forces;
  for (size_t bit = 0; bit < group.members.size(); ++bit) {
    const Fault &fault = circuit_.faults[faults[group.members[bit]]];
    uint64_t mask = 1ull << bit;
    site_forces.push_back({fault.node, {fault.pin, fault.value ? 0 : mask, fault.value ? mask : 0}});
  }
  std::sort(site_forces.begin(), site_forces.end(),
            [](const auto &a, const auto &b) { return a.first < b.first; });
  auto forces_at = [&](int node, std::vector<Force> &into) {
    auto at = std::lower_bound(site_forces.begin(), site_forces.end(), node,
                               [](const auto &entry, int key) { return entry.first < key; });
    int first = static_cast<int>(into.size());
    for (; at != site_forces.end() && at->first == node; ++at) into.push_back(at->second);
    return std::make_pair(static_cast<int>(into.size()) > first ? first : -1, static_cast<int>(into.size()) - first);
  };

  ShiftProgram &program = group.program;
  program = ShiftProgram();
  std::vector<int> gates;
  auto slot = [&](int net) {
    if (scratch.net_seen[net] != stamp) {
      scratch.net_seen[net] = stamp;
      scratch.slot_of[net] = static_cast<int>(program.slots.size());
      program.slots.push_back(kUnknown);
      pending.push_back(net);
    }
    return scratch.slot_of[net];
  };
  program.slots.push_back(kUnknown);  // slot 0 stays X
  for (int flop = 0; flop < flops; ++flop) {
    if (!affected[flop]) continue;
    const int *pins = network_.inputs_of(circuit_.flops[flop]);
    FlopStep step{flop, {0, 0, 0, 0, 0}, -1, 0};
    for (int pin = FlopScd; pin <= FlopResetB; ++pin) step.pins[pin] = slot(pins[pin]);
    if (needs_d[flop] || !same(shift_.nets[pins[FlopSce]], kOne)) step.pins[FlopD] = slot(pins[FlopD]);
    auto found = forces_at(circuit_.flops[flop], program.forces);
    step.forces = found.first;
    step.force_count = found.second;
    program.flops.push_back(step);
  }
  for (int net : scan_out_net_) program.scan_out.push_back(slot(net));
  program.scan_in.assign(circuit_.chains.size(), -1);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    int target = scratch.slot_of[net];
    int driver = circuit_.driver[net];
    if (driver < 0) {
      program.slots[target] = shift_.nets[net];
      for (size_t chain = 0; chain < scan_in_net_.size(); ++chain)
        if (scan_in_net_[chain] == net) program.scan_in[chain] = target;
      continue;
    }
    const Node &item = circuit_.nodes[driver];
    if (item.kind == Kind::Flop) {
      Read read{network_.flop_index[driver], target, 0, 0};
      std::vector<Force> stuck;
      forces_at(driver, stuck);
      for (const Force &stuck_at : stuck)
        if (stuck_at.pin < 0) {
          read.zero |= stuck_at.zero;
          read.one |= stuck_at.one;
        }
      program.reads.push_back(read);
    } else if (combinational(item) && (scratch.net_mark[net] == stamp || known(shift_.nets[net]) != ~0ull)) {
      gates.push_back(driver);
      const int *inputs = network_.inputs_of(driver);
      bool gate_open = item.kind == Kind::ClockGate && same(shift_.nets[inputs[GateSce]], kOne) &&
                       !std::binary_search(gate_needed.begin(), gate_needed.end(), driver);
      for (int pin = 0; pin < network_.input_count(driver); ++pin)
        if (!(gate_open && pin == GateEnable)) slot(inputs[pin]);
    } else {
      Value value = shift_.nets[net];
      std::vector<Force> stuck;
      forces_at(driver, stuck);
      for (const Force &stuck_at : stuck)
        if (stuck_at.pin < 0) value = force(force(value, stuck_at.zero, 0), stuck_at.one, 1);
      program.slots[target] = value;
    }
  }
  std::sort(gates.begin(), gates.end(), [&](int a, int b) { return rank_[a] < rank_[b]; });
  for (int node : gates) {
    const int *inputs = network_.inputs_of(node);
    Step step{network_.shapes[node], network_.cell_type[node], scratch.slot_of[network_.output_net[node]],
              network_.input_count(node), static_cast<int>(program.inputs.size()), -1, 0};
    for (int pin = 0; pin < network_.input_count(node); ++pin)
      program.inputs.push_back(scratch.net_seen[inputs[pin]] == stamp ? scratch.slot_of[inputs[pin]] : 0);
    auto found = forces_at(node, program.forces);
    step.forces = found.first;
    step.force_count = found.second;
    program.steps.push_back(step);
  }
  group.prepared = true;
}

void Procedure::record(Group &group, uint64_t detected, int pattern, std::vector<int> &first) {
  detected &= group.alive;
  for (size_t bit = 0; bit < group.members.size(); ++bit) {
    if (!((detected >> bit) & 1)) continue;
    int member = group.members[bit];
    if (first[member] < 0) first[member] = pattern;
    if (every_ && ((*every_)[member].empty() || (*every_)[member].back() != pattern)) (*every_)[member].push_back(pattern);
  }
  if (!every_) group.alive &= ~detected;
}

void Procedure::mark_possible(const Group &group, uint64_t unknown) {
  unknown &= group.alive;
  for (size_t bit = 0; bit < group.members.size(); ++bit)
    if ((unknown >> bit) & 1) possible_[group.members[bit]] = 1;
}

void Procedure::report_disagreement(Value value, int expected, int pattern, const std::string &where) const {
  int zero = (value.zero >> kGoodBit) & 1, one = (value.one >> kGoodBit) & 1;
  throw std::runtime_error("the good machine shows " + std::string(zero && one ? "X" : one ? "1" : "0") +
                             " where pattern " + std::to_string(pattern) + " expects " + std::to_string(expected) +
                             " at " + where);
}

void Procedure::full_cycle(Group &group, Cycle cycle, const Pattern *pattern, const Response *strobe, int index,
                           Scratch &scratch, std::vector<int> &first) {
  for (const Port &port : circuit_.inputs) scratch.nets[port.net] = role_value(port.role, cycle);
  for (size_t input = 0; input < network_.free_inputs.size(); ++input)
    scratch.nets[circuit_.inputs[network_.free_inputs[input]].net] =
        pattern ? constant(pattern->input(static_cast<int>(input))) : kZero;
  const int flops = static_cast<int>(circuit_.flops.size());
  for (int flop = 0; flop < flops; ++flop) read_q(group, flop, scratch);
  for (int node : network_.order) evaluate(node, scratch);

  if (strobe) {
    uint64_t detected = 0, unknown = 0;
    for (size_t output = 0; output < network_.strobed_outputs.size(); ++output) {
      int expected = strobe->outputs[output];
      if (expected == 2) continue;
      const Port &port = circuit_.outputs[network_.strobed_outputs[output]];
      Value value = scratch.nets[port.net];
      if (!good_agrees(value, expected)) report_disagreement(value, expected, index, port.name + " at the capture strobe");
      detected |= differs(constant(expected), value);
      unknown |= ~known(value);
    }
    mark_possible(group, unknown);
    record(group, detected, index, first);
  }

  scratch.next.resize(flops);
  for (int flop = 0; flop < flops; ++flop) scratch.next[flop] = flop_next(group, flop, scratch);
  for (int flop = 0; flop < flops; ++flop) store(group, flop, scratch.next[flop]);
}

void Procedure::round(Group &group, int index, Scratch &scratch, std::vector<int> &first) {
  const int count = static_cast<int>(patterns_.size());
  const int chains = static_cast<int>(circuit_.chains.size());
  for (int node : constant_nodes_) {
    const Node &item = circuit_.nodes[node];
    Value value = item.kind == Kind::Const ? constant(item.value) : kUnknown;
    scratch.nets[item.output] = forced(item.output, value, scratch);
  }
  if (index == 0)
    for (int cycle = 0; cycle < 2; ++cycle) full_cycle(group, Cycle::Start, nullptr, nullptr, 0, scratch, first);

  // load of this pattern, unload of the one before
  ShiftProgram &program = group.program;
  Value *slots = program.slots.data();
  const int *inputs = program.inputs.data();
  const Force *forces = program.forces.data();
  std::vector<Value> scan_in(chains);
  const Pattern *pattern = index < count ? &patterns_[index] : nullptr;
  const Response *previous = index > 0 ? &responses_[index - 1] : nullptr;
  scratch.next.resize(program.flops.size());
  for (int cycle = 0; cycle < length_ && group.alive; ++cycle) {
    for (int chain = 0; chain < chains; ++chain) {
      scan_in[chain] = pattern ? constant(load_bit(network_, *pattern, chain, cycle, length_)) : kZero;
      if (program.scan_in[chain] >= 0) slots[program.scan_in[chain]] = scan_in[chain];
    }
    for (const Read &read : program.reads) {
      Value value = stored(group, read.flop);
      slots[read.slot] = (read.zero | read.one) ? force(force(value, read.zero, 0), read.one, 1) : value;
    }
    for (const Step &step : program.steps) {
      const int *in = inputs + step.first;
      if (step.forces < 0) {
        slots[step.output] = evaluate_shape(step.shape, *step.type, [&](int pin) { return slots[in[pin]]; });
        continue;
      }
      Value values[16];
      for (int pin = 0; pin < step.count; ++pin) values[pin] = slots[in[pin]];
      uint64_t output_zero = 0, output_one = 0;
      for (int item = step.forces; item < step.forces + step.force_count; ++item) {
        const Force &stuck = forces[item];
        if (stuck.pin >= 0) {
          values[stuck.pin] = force(force(values[stuck.pin], stuck.zero, 0), stuck.one, 1);
        } else {
          output_zero |= stuck.zero;
          output_one |= stuck.one;
        }
      }
      Value result = evaluate_shape(step.shape, *step.type, [&](int pin) { return values[pin]; });
      slots[step.output] = force(force(result, output_zero, 0), output_one, 1);
    }
    if (previous) {
      uint64_t detected = 0, unknown = 0;
      for (int chain = 0; chain < chains; ++chain) {
        int expected = unload_bit(network_, *previous, chain, cycle);
        if (expected == 2) continue;
        Value value = slots[program.scan_out[chain]];
        if (!good_agrees(value, expected))
          report_disagreement(value, expected, index - 1,
                              circuit_.chains[chain].scan_out + " at unload cycle " + std::to_string(cycle));
        detected |= differs(constant(expected), value);
        unknown |= ~known(value);
      }
      if (unknown) mark_possible(group, unknown);
      if (detected) record(group, detected, index - 1, first);
    }
    for (size_t item = 0; item < program.flops.size(); ++item) {
      const FlopStep &step = program.flops[item];
      Value values[5];
      for (int pin = 0; pin < 5; ++pin) values[pin] = slots[step.pins[pin]];
      for (int at = step.forces; at >= 0 && at < step.forces + step.force_count; ++at) {
        const Force &stuck = forces[at];
        if (stuck.pin >= 0) values[stuck.pin] = force(force(values[stuck.pin], stuck.zero, 0), stuck.one, 1);
      }
      scratch.next[item] = next_state(values[FlopD], values[FlopScd], values[FlopSce], values[FlopClk],
                                      values[FlopResetB], stored(group, step.flop));
    }
    for (int chain = 0; chain < chains; ++chain) {
      std::vector<Value> &ring = group.rings[chain];
      int head = group.heads[chain] - 1;
      if (head < 0) head += static_cast<int>(ring.size());
      group.heads[chain] = head;
      ring[head] = scan_in[chain];
    }
    for (size_t item = 0; item < program.flops.size(); ++item) store(group, program.flops[item].flop, scratch.next[item]);
  }

  if (pattern && group.alive && pattern->transition) {
    full_cycle(group, Cycle::Capture, pattern, nullptr, index, scratch, first);
    full_cycle(group, Cycle::Capture, pattern, nullptr, index, scratch, first);
  } else if (pattern && group.alive && !pattern->chain) {
    full_cycle(group, pattern->reset ? Cycle::Reset : Cycle::Capture, pattern,
               pattern->reset ? nullptr : &responses_[index], index, scratch, first);
  }
}

// Regroups the faults still alive, the light ones first, so that faults of a like cost share a
// group. A group takes at most a third of a thread's share of the weight, so that the threads
// finish together when few faults are left.
std::vector<Group> Procedure::repack(std::vector<Group> &groups, const std::vector<int> &weight, int workers) const {
  struct Member {
    int index;
    const Group *group;
    int bit;
  };
  std::vector<Member> members;
  const Group *good = nullptr;
  // A group whose machines were all detected stopped mid-load, so its good machine is stale.
  for (const Group &group : groups) {
    if (!good && group.alive) good = &group;
    for (size_t bit = 0; bit < group.members.size(); ++bit)
      if ((group.alive >> bit) & 1) members.push_back({group.members[bit], &group, static_cast<int>(bit)});
  }
  std::sort(members.begin(), members.end(), [&](const Member &a, const Member &b) {
    return weight[a.index] != weight[b.index] ? weight[a.index] < weight[b.index] : a.index < b.index;
  });
  std::vector<Group> packed;
  int64_t total = 0;
  for (const Member &member : members) total += weight[member.index] + kFaultWeight;
  const int64_t budget = std::max<int64_t>(1, total / (3 * workers));
  size_t end = 0;
  for (size_t start = 0; start < members.size(); start = end) {
    int64_t load = 0;
    for (end = start; end < members.size() && end - start < static_cast<size_t>(kMachines); ++end) {
      load += weight[members[end].index] + kFaultWeight;
      if (load > budget && end > start) break;
    }
    Group group;
    group.rings.resize(circuit_.chains.size());
    group.heads.assign(circuit_.chains.size(), 0);
    group.loose.assign(loose_flops_.size(), Value{0, 0});
    for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
      group.rings[chain].assign(circuit_.chains[chain].length, Value{0, 0});
    auto take = [&](const Group &from, int bit, int to) {
      for (size_t chain = 0; chain < circuit_.chains.size(); ++chain) {
        const std::vector<Value> &source = from.rings[chain];
        std::vector<Value> &target = group.rings[chain];
        size_t size = source.size(), head = from.heads[chain];
        for (size_t position = 0; position < size; ++position) {
          const Value &value = source[(head + position) % size];
          target[position].zero |= ((value.zero >> bit) & 1) << to;
          target[position].one |= ((value.one >> bit) & 1) << to;
        }
      }
      for (size_t index = 0; index < loose_flops_.size(); ++index) {
        group.loose[index].zero |= ((from.loose[index].zero >> bit) & 1) << to;
        group.loose[index].one |= ((from.loose[index].one >> bit) & 1) << to;
      }
    };
    for (size_t index = start; index < end; ++index) {
      group.members.push_back(members[index].index);
      take(*members[index].group, members[index].bit, static_cast<int>(index - start));
    }
    // unused machines copy the good one
    for (int bit = static_cast<int>(end - start); bit < 64; ++bit) take(*good, kGoodBit, bit);
    group.alive = (end - start) == 64 ? ~0ull : (1ull << (end - start)) - 1;
    packed.push_back(std::move(group));
  }
  return packed;
}

std::vector<int> Procedure::run(const std::vector<int> &faults, int threads, int limit, ProcedureStats *stats,
                                std::vector<std::vector<int>> *every) {
  const int workers = std::max(threads, 1);
  std::vector<Scratch> scratch(workers);
  for (Scratch &item : scratch) {
    item.nets.assign(network_.nets(), kUnknown);
    item.force_zero.assign(network_.nets(), 0);
    item.force_one.assign(network_.nets(), 0);
    item.pin_first.assign(circuit_.nodes.size(), -1);
    item.site.assign(circuit_.nodes.size(), 0);
    item.net_mark.assign(network_.nets(), 0);
    item.net_seen.assign(network_.nets(), 0);
    item.slot_of.assign(network_.nets(), -1);
  }

  // Machines: two for a fault that freezes a chain flop (started at 0 and at 1), else one, and
  // none for a fault that can never show a known difference.
  std::vector<int> frozen(faults.size(), -1);
  std::vector<char> skip(faults.size(), 0);
  {
    std::vector<std::unique_ptr<FaultSimulator>> simulators;
    for (int worker = 0; worker < workers; ++worker) simulators.push_back(std::make_unique<FaultSimulator>(network_));
    parallel_for(static_cast<int>(faults.size()), workers, [&](int item, int worker) {
      const Fault &fault = circuit_.faults[faults[item]];
      frozen[item] = frozen_flop(fault, *simulators[worker]);
      skip[item] = frozen[item] < 0 && never_known(fault, *simulators[worker]);
    });
  }
  std::vector<int> machine_fault, machine_item;
  std::vector<std::pair<int, int>> preset;  // (flop, start value) by machine
  for (size_t item = 0; item < faults.size(); ++item) {
    if (skip[item]) continue;
    for (int value = 0; value < (frozen[item] >= 0 ? 2 : 1); ++value) {
      machine_fault.push_back(faults[item]);
      machine_item.push_back(static_cast<int>(item));
      preset.push_back({frozen[item], value});
    }
  }
  if (stats) {
    for (size_t item = 0; item < faults.size(); ++item) {
      stats->never_known += skip[item];
      if (skip[item]) stats->unknown_only.insert(faults[item]);
      stats->frozen += frozen[item] >= 0;
    }
    stats->irregular_flops = irregular_;
  }

  const size_t machines = machine_fault.size();
  std::vector<int> first(machines, -1);
  std::vector<char> stopped(faults.size(), 0);
  possible_.assign(machines, 0);
  std::vector<std::vector<int>> lists;
  every_ = every ? &lists : nullptr;
  if (every) lists.assign(machines, {});
  std::vector<char> heavy(machines, 0);
  std::vector<int> weight(machines, 0);
  std::vector<Group> groups;
  for (size_t start = 0; start < machines; start += kMachines) {
    Group group;
    size_t end = std::min(machines, start + kMachines);
    for (size_t index = start; index < end; ++index) group.members.push_back(static_cast<int>(index));
    group.alive = (1ull << (end - start)) - 1;
    for (const Chain &chain : circuit_.chains) group.rings.emplace_back(chain.length, kUnknown);
    group.heads.assign(circuit_.chains.size(), 0);
    group.loose.assign(loose_flops_.size(), kUnknown);
    for (size_t bit = 0; bit < group.members.size(); ++bit) {
      int flop = preset[group.members[bit]].first;
      if (flop < 0) continue;
      Value value = stored(group, flop);
      store(group, flop, force(value, 1ull << bit, preset[group.members[bit]].second));
    }
    groups.push_back(std::move(group));
  }

  // Groups run on their own between the points where they are weighed or regrouped: after
  // patterns 1, 2, 4, 8 and so on.
  const int count = static_cast<int>(patterns_.size());
  const auto start = std::chrono::steady_clock::now();
  int index = 0;
  while (index <= count && !groups.empty()) {
    int end = std::min(count + 1, std::max(1, 2 * index));
    if (limit > 0) end = std::min(end, limit);
    // the costliest groups first, so that the threads finish together
    parallel_for(static_cast<int>(groups.size()), workers, [&](int item, int worker) {
      if (!groups[item].prepared) prepare(groups[item], machine_fault, scratch[worker]);
    });
    std::vector<int> order(groups.size());
    for (size_t item = 0; item < groups.size(); ++item) order[item] = static_cast<int>(item);
    auto cost = [&](int item) {
      const ShiftProgram &program = groups[item].program;
      return program.steps.size() + program.flops.size() + program.reads.size();
    };
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return cost(a) > cost(b); });
    std::vector<int64_t> rounds(groups.size(), 0);
    parallel_for(static_cast<int>(groups.size()), workers, [&](int item, int worker) {
      Group &group = groups[order[item]];
      Scratch &mine = scratch[worker];
      inject(group, machine_fault, mine);
      for (int pattern = index; pattern < end && group.alive; ++pattern, ++rounds[order[item]])
        round(group, pattern, mine, first);
      clear(group, machine_fault, mine);
    });
    index = end;
    int64_t done = 0;
    for (int64_t value : rounds) done += value;
    if (stats) {
      stats->group_rounds += done;
      stats->shift_cycles += done * length_;
    }

    bool regroup = false;
    if (index == kWeighAfter) {
      std::vector<std::pair<int, int>> pending;  // (group, bit)
      for (size_t item = 0; item < groups.size(); ++item)
        for (size_t bit = 0; bit < groups[item].members.size(); ++bit)
          if ((groups[item].alive >> bit) & 1) pending.push_back({static_cast<int>(item), static_cast<int>(bit)});
      parallel_for(static_cast<int>(pending.size()), workers, [&](int item, int worker) {
        Group alone;
        alone.members.push_back(groups[pending[item].first].members[pending[item].second]);
        prepare(alone, machine_fault, scratch[worker]);
        const ShiftProgram &program = alone.program;
        heavy[alone.members[0]] = program.steps.size() + program.flops.size() > static_cast<size_t>(kHeavyWeight);
        weight[alone.members[0]] = static_cast<int>(program.steps.size() + program.flops.size() + program.reads.size());
      });
      regroup = true;
    }
    // Nothing is stopped once every pattern has been applied.
    if (index <= count && ((limit > 0 && index == kHeavyPatterns) || index == limit)) {
      for (Group &group : groups)
        for (size_t bit = 0; bit < group.members.size(); ++bit)
          if (((group.alive >> bit) & 1) && (heavy[group.members[bit]] || index == limit)) {
            group.alive &= ~(1ull << bit);
            stopped[machine_item[group.members[bit]]] = 1;
          }
      regroup = true;
    }

    int alive = 0, active = 0;
    for (const Group &group : groups)
      if (group.alive) {
        ++active;
        alive += __builtin_popcountll(group.alive);
      }
    if (stats && stats->progress)
      std::fprintf(stderr, "atpg: shift faults after %d of %d patterns: %d left in %d groups, %.0f s\n", index, count,
                   alive, active, std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count());
    int needed = (alive + kMachines - 1) / kMachines;
    if (regroup || active > 2 * needed + 3 * workers || (alive == 0 && !groups.empty())) {
      groups = repack(groups, weight, workers);
      if (stats) ++stats->repacks;
    } else {
      groups.erase(std::remove_if(groups.begin(), groups.end(), [](const Group &group) { return group.alive == 0; }),
                   groups.end());
    }
  }

  // A fault with two machines is detected once both are, whatever the frozen flop holds.
  // An undetected fault is possibly detected where one of its machines met an X against a known
  // expected bit, or was detected alone.
  std::vector<char> possible(faults.size(), 0);
  for (size_t machine = 0; machine < machines; ++machine)
    if (possible_[machine] || first[machine] >= 0) possible[machine_item[machine]] = 1;
  std::vector<int> result(faults.size(), -1);
  std::vector<int> seen(faults.size(), 0);
  if (every) every->assign(faults.size(), {});
  for (size_t machine = 0; machine < machines; ++machine) {
    int item = machine_item[machine];
    bool paired = preset[machine].first >= 0;
    if (!paired) {
      result[item] = first[machine];
      if (every) (*every)[item] = lists[machine];
      continue;
    }
    if (seen[item]++ == 0) {
      result[item] = first[machine];
      if (every) (*every)[item] = lists[machine];
    } else {
      result[item] = result[item] < 0 || first[machine] < 0 ? -1 : std::max(result[item], first[machine]);
      if (every) {
        std::vector<int> both;
        std::set_intersection((*every)[item].begin(), (*every)[item].end(), lists[machine].begin(),
                              lists[machine].end(), std::back_inserter(both));
        (*every)[item] = both;
      }
    }
  }
  if (stats)
    for (size_t item = 0; item < faults.size(); ++item) {
      if (result[item] < 0 && possible[item]) stats->unknown_only.insert(faults[item]);
      if (result[item] < 0 && stopped[item]) stats->stopped_faults.push_back(faults[item]);
    }
  return result;
}

}  // namespace

void check_chains(const Network &network) {
  static const std::vector<Pattern> no_patterns;
  static const std::vector<Response> no_responses;
  Procedure procedure(network, no_patterns, no_responses);
}

std::vector<int> simulate_procedure(const Network &network, const std::vector<Pattern> &patterns,
                                    const std::vector<Response> &responses, const std::vector<int> &faults,
                                    int threads, int limit, ProcedureStats *stats,
                                    std::vector<std::vector<int>> *every) {
  Procedure procedure(network, patterns, responses);
  return procedure.run(faults, threads, limit, stats, every);
}

}  // namespace atpg
