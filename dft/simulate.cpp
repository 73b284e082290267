#include "simulate.hpp"

#include <algorithm>
#include <climits>
#include <map>
#include <stdexcept>

namespace atpg {

namespace {

constexpr int kMaxStack = 16;
constexpr int kMaxInputs = 16;

}  // namespace

Value evaluate_type(const CellType &type, const Value *inputs) {
  Value stack[kMaxStack];
  int top = 0;
  for (const Instruction &instruction : type.program) {
    switch (instruction.op) {
      case Op::Input:
        stack[top++] = inputs[instruction.input];
        break;
      case Op::Zero:
        stack[top++] = kZero;
        break;
      case Op::One:
        stack[top++] = kOne;
        break;
      case Op::And:
        --top;
        stack[top - 1] = value_and(stack[top - 1], stack[top]);
        break;
      case Op::Or:
        --top;
        stack[top - 1] = value_or(stack[top - 1], stack[top]);
        break;
      case Op::Xor:
        --top;
        stack[top - 1] = value_xor(stack[top - 1], stack[top]);
        break;
      case Op::Not:
        stack[top - 1] = value_not(stack[top - 1]);
        break;
    }
  }
  return stack[0];
}

Shape shape_of(const CellType &type) {
  static const std::map<std::string, Shape> shapes = {
      {"0", Shape::Zero},
      {"1", Shape::One},
      {"i0", Shape::Buffer},
      {"i0 ~", Shape::Inverter},
      {"i0 i1 &", Shape::And2},
      {"i0 i1 & ~", Shape::Nand2},
      {"i0 i1 |", Shape::Or2},
      {"i0 i1 | ~", Shape::Nor2},
      {"i0 i1 ^", Shape::Xor2},
      {"i0 i1 ^ ~", Shape::Xnor2},
      {"i0 i1 & i2 &", Shape::And3},
      {"i0 i1 & i2 & ~", Shape::Nand3},
      {"i0 i1 | i2 | ~", Shape::Nor3},
      {"i0 i1 & i2 |", Shape::A21o},
      {"i0 i1 & i2 | ~", Shape::A21oi},
      {"i0 i1 | i2 & ~", Shape::O21ai},
      {"i0 i1 & i2 i3 & | ~", Shape::A22oi},
      {"i0 ~ i1 & ~", Shape::Nand2b},
      {"i0 i1 ~ | ~", Shape::Nor2b},
      {"i2 ~ i0 & i2 i1 & |", Shape::Mux2},
  };
  std::string text;
  for (const Instruction &instruction : type.program) {
    if (!text.empty()) text += ' ';
    switch (instruction.op) {
      case Op::Input: text += "i" + std::to_string(instruction.input); break;
      case Op::Zero: text += "0"; break;
      case Op::One: text += "1"; break;
      case Op::And: text += "&"; break;
      case Op::Or: text += "|"; break;
      case Op::Xor: text += "^"; break;
      case Op::Not: text += "~"; break;
    }
  }
  auto found = shapes.find(text);
  return found == shapes.end() ? Shape::Program : found->second;
}

Value role_value(Role role, Cycle cycle) {
  switch (role) {
    case Role::Clock:
      return cycle == Cycle::Reset ? kZero : cycle == Cycle::Start ? kUnknown : kOne;
    case Role::Hold0:
      return kZero;
    case Role::Hold1:
      return kOne;
    case Role::Reset:
      return cycle == Cycle::Capture || cycle == Cycle::Shift ? kOne : kZero;
    case Role::ScanEnable:
      return cycle == Cycle::Shift || cycle == Cycle::Start ? kOne : kZero;
    case Role::ScanIn:
      return cycle == Cycle::Shift ? kUnknown : kZero;
    case Role::Free:
      return cycle == Cycle::Capture || cycle == Cycle::Reset ? kUnknown : kZero;
  }
  return kUnknown;
}

// Network

Network::Network(const Circuit &source) : circuit(source) {
  const int node_count = static_cast<int>(circuit.nodes.size());
  const int net_count = nets();

  for (const CellType &type : circuit.types) {
    int stack = 0, deepest = 0;
    for (const Instruction &instruction : type.program) {
      if (instruction.op == Op::Input || instruction.op == Op::Zero || instruction.op == Op::One) ++stack;
      if (instruction.op == Op::And || instruction.op == Op::Or || instruction.op == Op::Xor) --stack;
      deepest = std::max(deepest, stack);
    }
    if (deepest > kMaxStack || static_cast<int>(type.pins.size()) > kMaxInputs)
      throw std::runtime_error("cell type " + type.name + " is too large for the evaluator");
  }

  std::vector<Shape> type_shapes;
  for (const CellType &type : circuit.types) type_shapes.push_back(shape_of(type));
  static const CellType no_type;
  shapes.assign(node_count, Shape::Program);
  output_net.assign(node_count, -1);
  cell_type.assign(node_count, &no_type);
  for (int node = 0; node < node_count; ++node) {
    const Node &item = circuit.nodes[node];
    output_net[node] = item.output;
    if (item.kind == Kind::Gate) {
      shapes[node] = type_shapes[item.type];
      cell_type[node] = &circuit.types[item.type];
    }
    if (item.kind == Kind::ClockGate) shapes[node] = Shape::ClockGate;
  }

  // flattened inputs and fanout
  input_offset.assign(node_count + 1, 0);
  for (int node = 0; node < node_count; ++node) {
    const Node &item = circuit.nodes[node];
    input_offset[node + 1] = input_offset[node] + static_cast<int>(item.inputs.size());
    input_nets.insert(input_nets.end(), item.inputs.begin(), item.inputs.end());
  }
  fanout_offset.assign(net_count + 1, 0);
  for (int net = 0; net < net_count; ++net) {
    std::vector<int> readers;
    for (const auto &load : circuit.loads[net]) readers.push_back(load.first);
    std::sort(readers.begin(), readers.end());
    readers.erase(std::unique(readers.begin(), readers.end()), readers.end());
    fanout_nodes.insert(fanout_nodes.end(), readers.begin(), readers.end());
    fanout_offset[net + 1] = static_cast<int>(fanout_nodes.size());
  }

  // levels
  auto combinational = [&](int node) {
    Kind kind = circuit.nodes[node].kind;
    return kind == Kind::Gate || kind == Kind::ClockGate;
  };
  level.assign(node_count, 0);
  std::vector<int> waiting(node_count, 0);
  std::vector<int> ready;
  int gates = 0;
  for (int node = 0; node < node_count; ++node) {
    if (!combinational(node)) continue;
    ++gates;
    for (int net : circuit.nodes[node].inputs) {
      int driver = circuit.driver[net];
      if (driver >= 0 && combinational(driver)) ++waiting[node];
    }
    if (waiting[node] == 0) ready.push_back(node);
  }
  for (size_t head = 0; head < ready.size(); ++head) {
    int node = ready[head];
    order.push_back(node);
    int highest = 0;
    for (int net : circuit.nodes[node].inputs) {
      int driver = circuit.driver[net];
      if (driver >= 0 && combinational(driver)) highest = std::max(highest, level[driver]);
    }
    level[node] = highest + 1;
    depth = std::max(depth, level[node]);
    for (const auto &load : circuit.loads[circuit.nodes[node].output])
      if (combinational(load.first) && --waiting[load.first] == 0) ready.push_back(load.first);
  }
  if (static_cast<int>(order.size()) != gates) {
    std::string names;
    int shown = 0;
    for (int node = 0; node < node_count && shown < 5; ++node)
      if (combinational(node) && waiting[node] > 0) {
        names += " " + circuit.nodes[node].instance;
        ++shown;
      }
    throw std::runtime_error("combinational loop through " + std::to_string(gates - order.size()) +
                             " gates, among them" + names);
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });

  // flops and ports
  flop_index.assign(node_count, -1);
  for (size_t index = 0; index < circuit.flops.size(); ++index) flop_index[circuit.flops[index]] = static_cast<int>(index);
  on_chain.assign(circuit.flops.size(), 0);
  for (size_t index = 0; index < circuit.flops.size(); ++index)
    on_chain[index] = circuit.chain_of_flop[circuit.flops[index]] >= 0;
  for (size_t port = 0; port < circuit.inputs.size(); ++port)
    if (circuit.inputs[port].role == Role::Free) free_inputs.push_back(static_cast<int>(port));

  std::map<std::string, int> input_by_name, output_by_name;
  for (size_t port = 0; port < circuit.inputs.size(); ++port) input_by_name[circuit.inputs[port].name] = static_cast<int>(port);
  for (size_t port = 0; port < circuit.outputs.size(); ++port) output_by_name[circuit.outputs[port].name] = static_cast<int>(port);
  std::vector<char> scan_out(circuit.outputs.size(), 0);
  for (size_t chain = 0; chain < circuit.chains.size(); ++chain) {
    const Chain &item = circuit.chains[chain];
    auto in = input_by_name.find(item.scan_in);
    auto out = output_by_name.find(item.scan_out);
    if (in == input_by_name.end() || circuit.inputs[in->second].role != Role::ScanIn)
      throw std::runtime_error("chain " + std::to_string(chain) + ": " + item.scan_in + " is not a scan_in input");
    if (out == output_by_name.end())
      throw std::runtime_error("chain " + std::to_string(chain) + ": " + item.scan_out + " is not an output");
    if (scan_out[out->second]) throw std::runtime_error(item.scan_out + " ends two chains");
    scan_in_port.push_back(in->second);
    scan_out_port.push_back(out->second);
    scan_out[out->second] = 1;
  }
  strobed_net.assign(net_count, 0);
  for (size_t port = 0; port < circuit.outputs.size(); ++port)
    if (!scan_out[port]) {
      strobed_outputs.push_back(static_cast<int>(port));
      strobed_net[circuit.outputs[port].net] = 1;
    }
}

// Good machine

void set_sources(const Network &network, Cycle cycle, const std::vector<Value> &free_values,
                 const std::vector<Value> &state, Frame &frame) {
  const Circuit &circuit = network.circuit;
  frame.cycle = cycle;
  frame.nets.assign(network.nets(), kUnknown);
  frame.next.assign(circuit.flops.size(), kUnknown);
  for (const Port &port : circuit.inputs) frame.nets[port.net] = role_value(port.role, cycle);
  if (cycle == Cycle::Capture || cycle == Cycle::Reset)
    for (size_t index = 0; index < network.free_inputs.size(); ++index)
      frame.nets[circuit.inputs[network.free_inputs[index]].net] = free_values[index];
  for (size_t index = 0; index < circuit.flops.size(); ++index)
    frame.nets[circuit.nodes[circuit.flops[index]].output] = state[index];
  for (const Node &node : circuit.nodes) {
    if (node.kind == Kind::MacroOut) frame.nets[node.output] = kUnknown;
    if (node.kind == Kind::Const) frame.nets[node.output] = constant(node.value);
  }
}

void evaluate_frame(const Network &network, Frame &frame) {
  const Circuit &circuit = network.circuit;
  Value *nets = frame.nets.data();
  for (int node : network.order) nets[network.output_net[node]] = evaluate_node(network, node, nets);
  for (size_t index = 0; index < circuit.flops.size(); ++index) {
    int node = circuit.flops[index];
    const int *pins = network.inputs_of(node);
    frame.next[index] = next_state(nets[pins[FlopD]], nets[pins[FlopScd]], nets[pins[FlopSce]],
                                   nets[pins[FlopClk]], nets[pins[FlopResetB]],
                                   nets[circuit.nodes[node].output]);
  }
}

// Fault propagation

FaultSimulator::FaultSimulator(const Network &network)
    : network_(network),
      values_(network.nets()),
      stamp_(network.nets(), 0),
      queued_(network.circuit.nodes.size(), 0),
      buckets_(network.depth + 1) {}

void FaultSimulator::set(int net, Value value) {
  values_[net] = value;
  stamp_[net] = generation_;
  changed_nets_.push_back(net);
  const Circuit &circuit = network_.circuit;
  for (int index = network_.fanout_offset[net]; index < network_.fanout_offset[net + 1]; ++index) {
    int node = network_.fanout_nodes[index];
    if (queued_[node] == generation_) continue;
    Kind kind = circuit.nodes[node].kind;
    if (kind == Kind::MacroIn) continue;
    queued_[node] = generation_;
    visited_.push_back(node);
    if (kind == Kind::Gate || kind == Kind::ClockGate) {
      int level = network_.level[node];
      buckets_[level].push_back(node);
      lowest_ = std::min(lowest_, level);
      highest_ = std::max(highest_, level);
    }
  }
}

Value FaultSimulator::pin_value(const Fault &fault, int node, int pin, const Frame &frame) const {
  if (node == fault.node && pin == fault.pin) return constant(fault.value);
  return faulty(network_.inputs_of(node)[pin], frame);
}

bool FaultSimulator::inject(const Fault &fault, const Frame &frame) {
  const Node &node = network_.circuit.nodes[fault.node];
  if (fault.pin < 0) {
    Value forced = constant(fault.value);
    if (same(forced, frame.nets[node.output])) return false;
    set(node.output, forced);
    return true;
  }
  if (node.kind == Kind::MacroIn) return false;
  queued_[fault.node] = generation_;
  visited_.push_back(fault.node);
  if (node.kind == Kind::Gate || node.kind == Kind::ClockGate) {
    int level = network_.level[fault.node];
    buckets_[level].push_back(fault.node);
    lowest_ = level;
    highest_ = level;
  }
  return true;
}

void FaultSimulator::propagate(const Fault &fault, const Frame &frame) {
  if (++generation_ == 0) {
    std::fill(stamp_.begin(), stamp_.end(), 0);
    std::fill(queued_.begin(), queued_.end(), 0);
    generation_ = 1;
  }
  visited_.clear();
  changed_nets_.clear();
  lowest_ = INT_MAX;
  highest_ = -1;
  if (!inject(fault, frame)) return;

  const Circuit &circuit = network_.circuit;
  Value values[kMaxInputs];
  for (int level = lowest_; level <= highest_; ++level) {
    std::vector<int> &bucket = buckets_[level];
    for (int node : bucket) {
      if (node == fault.node && fault.pin < 0) continue;
      const Node &item = circuit.nodes[node];
      const int count = network_.input_count(node);
      for (int pin = 0; pin < count; ++pin) values[pin] = pin_value(fault, node, pin, frame);
      Value result = evaluate_inputs(network_, node, values);
      if (!same(result, frame.nets[item.output])) set(item.output, result);
    }
    bucket.clear();
  }
}

uint64_t FaultSimulator::detect(const Fault &fault, const Frame &frame) {
  propagate(fault, frame);
  const Circuit &circuit = network_.circuit;
  uint64_t detected = 0;
  if (frame.cycle == Cycle::Capture && frame.strobe)
    for (int net : changed_nets_)
      if (network_.strobed_net[net]) detected |= differs(frame.nets[net], values_[net]);
  for (int node : visited_) {
    int index = network_.flop_index[node];
    if (index < 0 || !network_.on_chain[index]) continue;
    Value next = next_state(pin_value(fault, node, FlopD, frame), pin_value(fault, node, FlopScd, frame),
                            pin_value(fault, node, FlopSce, frame), pin_value(fault, node, FlopClk, frame),
                            pin_value(fault, node, FlopResetB, frame),
                            frame.nets[circuit.nodes[node].output]);
    detected |= differs(frame.next[index], next);
  }
  return detected & frame.valid;
}

Value FaultSimulator::next_of(const Fault &fault, int node, const Frame &frame, Value state) const {
  return next_state(pin_value(fault, node, FlopD, frame), pin_value(fault, node, FlopScd, frame),
                    pin_value(fault, node, FlopSce, frame), pin_value(fault, node, FlopClk, frame),
                    pin_value(fault, node, FlopResetB, frame), state);
}

// Propagation from flops whose state differs (flop index, state) and from the fault, if it
// sits in this frame (fault.node >= 0). A flop's Q pin shows its state unless the fault holds
// that pin.
void FaultSimulator::propagate_from(const Fault &fault, const Frame &frame,
                                    const std::vector<std::pair<int, Value>> &states) {
  if (++generation_ == 0) {
    std::fill(stamp_.begin(), stamp_.end(), 0);
    std::fill(queued_.begin(), queued_.end(), 0);
    generation_ = 1;
  }
  visited_.clear();
  changed_nets_.clear();
  lowest_ = INT_MAX;
  highest_ = -1;
  const Circuit &circuit = network_.circuit;
  for (const auto &state : states) {
    int node = circuit.flops[state.first];
    if (node == fault.node && fault.pin < 0) continue;
    if (!same(state.second, frame.nets[circuit.nodes[node].output])) set(circuit.nodes[node].output, state.second);
  }
  if (fault.node >= 0) {
    const Node &node = circuit.nodes[fault.node];
    if (fault.pin < 0) {
      Value forced = constant(fault.value);
      if (!same(forced, faulty(node.output, frame))) set(node.output, forced);
    } else if (node.kind != Kind::MacroIn && queued_[fault.node] != generation_) {
      queued_[fault.node] = generation_;
      visited_.push_back(fault.node);
      if (node.kind == Kind::Gate || node.kind == Kind::ClockGate) {
        int level = network_.level[fault.node];
        buckets_[level].push_back(fault.node);
        lowest_ = std::min(lowest_, level);
        highest_ = std::max(highest_, level);
      }
    }
  }
  Value values[kMaxInputs];
  for (int level = lowest_; level <= highest_; ++level) {
    std::vector<int> &bucket = buckets_[level];
    for (int node : bucket) {
      if (node == fault.node && fault.pin < 0) continue;
      const Node &item = circuit.nodes[node];
      const int count = network_.input_count(node);
      for (int pin = 0; pin < count; ++pin) values[pin] = pin_value(fault, node, pin, frame);
      Value result = evaluate_inputs(network_, node, values);
      if (!same(result, faulty(item.output, frame))) set(item.output, result);
    }
    bucket.clear();
  }
}

uint64_t FaultSimulator::detect_two(const Fault &fault, const Frame &first, const Frame &second, bool in_first,
                                    bool in_second) {
  const Circuit &circuit = network_.circuit;
  static const Fault kNone{-1, -2, 0, 1};
  std::vector<std::pair<int, Value>> states;
  if (in_first) {
    propagate_from(fault, first, {});
    for (int node : visited_) {
      int index = network_.flop_index[node];
      if (index < 0) continue;
      Value next = next_of(fault, node, first, first.nets[circuit.nodes[node].output]);
      if (!same(next, first.next[index])) states.push_back({index, next});
    }
    if (states.empty() && !in_second) return 0;
  }
  const Fault &active = in_second ? fault : kNone;
  propagate_from(active, second, states);
  std::sort(states.begin(), states.end(), [](const auto &a, const auto &b) { return a.first < b.first; });
  std::vector<int> candidates = visited_;
  for (const auto &state : states) candidates.push_back(circuit.flops[state.first]);
  std::sort(candidates.begin(), candidates.end());
  candidates.erase(std::unique(candidates.begin(), candidates.end()), candidates.end());
  uint64_t detected = 0;
  for (int node : candidates) {
    int index = network_.flop_index[node];
    if (index < 0 || !network_.on_chain[index]) continue;
    Value state = second.nets[circuit.nodes[node].output];
    auto found = std::lower_bound(states.begin(), states.end(), index,
                                  [](const auto &item, int wanted) { return item.first < wanted; });
    if (found != states.end() && found->first == index) state = found->second;
    detected |= differs(second.next[index], next_of(active, node, second, state));
  }
  return detected & second.valid;
}

std::vector<Value> FaultSimulator::pin_values(const Fault &fault, const Frame &frame,
                                             const std::vector<std::pair<int, int>> &pins) {
  propagate(fault, frame);
  std::vector<Value> values;
  for (const auto &pin : pins) values.push_back(pin_value(fault, pin.first, pin.second, frame));
  return values;
}

bool FaultSimulator::changes_shift_sink(const Fault &fault, const Frame &frame) {
  propagate(fault, frame);
  const Circuit &circuit = network_.circuit;
  auto changed = [&](Value good, Value now) {
    return (known(good) & ((good.zero ^ now.zero) | (good.one ^ now.one)) & frame.valid) != 0;
  };
  for (int net : changed_nets_)
    for (int port : network_.scan_out_port)
      if (circuit.outputs[port].net == net && changed(frame.nets[net], values_[net])) return true;
  for (int node : visited_) {
    const Node &item = circuit.nodes[node];
    const int *inputs = network_.inputs_of(node);
    std::vector<int> pins;
    if (item.kind == Kind::Flop) {
      pins = {FlopScd, FlopSce, FlopClk, FlopResetB};
      if (!same(frame.nets[inputs[FlopSce]], kOne)) pins.push_back(FlopD);
    } else if (item.kind == Kind::ClockGate) {
      pins = {GateSce, GateClk};
      if (!same(frame.nets[inputs[GateSce]], kOne)) pins.push_back(GateEnable);
    }
    for (int pin : pins)
      if (changed(frame.nets[inputs[pin]], pin_value(fault, node, pin, frame))) return true;
  }
  return false;
}

}  // namespace atpg
