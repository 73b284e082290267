#include "transition.hpp"

#include <algorithm>
#include <numeric>
#include <stdexcept>

namespace atpg {

bool is_clock_mux(const CellType &type) {
  if (type.pins.size() != 3) return false;
  for (int bits = 0; bits < 8; ++bits) {
    Value inputs[3];
    for (int pin = 0; pin < 3; ++pin) inputs[pin] = constant((bits >> pin) & 1);
    int selected = (bits >> 2) & 1 ? (bits >> 1) & 1 : bits & 1;
    if (!same(evaluate_type(type, inputs), constant(selected))) return false;
  }
  return true;
}

namespace {

// sites of clk's network: buffers, the data pins of a clock mux, clock gate CLK, and the clock
// pins that end it
std::vector<char> clock_sites(const Network &network, const std::vector<int> &base) {
  const Circuit &circuit = network.circuit;
  std::vector<char> marked(base.back(), 0);
  std::vector<char> seen(network.nets(), 0);
  std::vector<int> pending;
  for (const Port &port : circuit.inputs)
    if (port.role == Role::Clock) {
      seen[port.net] = 1;
      pending.push_back(port.net);
    }
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    for (const auto &load : circuit.loads[net]) {
      int node = load.first, pin = load.second;
      const Node &item = circuit.nodes[node];
      bool passes = false, ends = false;
      if (item.kind == Kind::Gate) {
        passes = network.shapes[node] == Shape::Buffer || (pin < 2 && is_clock_mux(circuit.types[item.type]));
      } else if (item.kind == Kind::ClockGate) {
        passes = pin == GateClk;
      } else if (item.kind == Kind::Flop) {
        ends = pin == FlopClk;
      } else if (item.kind == Kind::MacroIn) {
        ends = item.pin == "A_CLK" || item.pin == "A_BIST_CLK";
      }
      if (!passes && !ends) continue;
      marked[base[node] + pin + (item.output >= 0)] = 1;
      if (passes) {
        marked[base[node]] = 1;
        if (!seen[item.output]) {
          seen[item.output] = 1;
          pending.push_back(item.output);
        }
      }
    }
  }
  return marked;
}

int find(std::vector<int> &parent, int item) {
  while (parent[item] != item) {
    parent[item] = parent[parent[item]];
    item = parent[item];
  }
  return item;
}

void join(std::vector<int> &parent, int first, int second) {
  first = find(parent, first);
  second = find(parent, second);
  if (first != second) parent[std::max(first, second)] = std::min(first, second);
}

}  // namespace

std::vector<TransitionFault> transition_faults(const Network &network) {
  const Circuit &circuit = network.circuit;
  const int nodes = static_cast<int>(circuit.nodes.size());
  std::vector<int> base(nodes + 1, 0);
  std::vector<std::pair<int, int>> sites;
  for (int node = 0; node < nodes; ++node) {
    const Node &item = circuit.nodes[node];
    base[node] = static_cast<int>(sites.size());
    if (item.kind == Kind::Const) continue;
    if (item.output >= 0) sites.push_back({node, -1});
    for (size_t pin = 0; pin < item.inputs.size(); ++pin) sites.push_back({node, static_cast<int>(pin)});
  }
  base[nodes] = static_cast<int>(sites.size());
  auto site = [&](int node, int pin) { return base[node] + (pin < 0 ? 0 : pin + (circuit.nodes[node].output >= 0)); };
  std::vector<char> clock = clock_sites(network, base);

  // fault 2 * site + rise
  std::vector<int> parent(2 * sites.size());
  std::iota(parent.begin(), parent.end(), 0);
  for (int node = 0; node < nodes; ++node) {
    Shape shape = network.shapes[node];
    if (circuit.nodes[node].kind != Kind::Gate || (shape != Shape::Buffer && shape != Shape::Inverter)) continue;
    int invert = shape == Shape::Inverter;
    for (int rise = 0; rise < 2; ++rise)
      join(parent, 2 * site(node, 0) + rise, 2 * site(node, -1) + (rise ^ invert));
  }
  std::vector<char> output_net(network.nets(), 0);
  for (const Port &port : circuit.outputs) output_net[port.net] = 1;
  for (int net = 0; net < network.nets(); ++net) {
    int driver = circuit.driver[net];
    if (circuit.loads[net].size() != 1 || output_net[net] || driver < 0 || circuit.nodes[driver].kind == Kind::Const)
      continue;
    const auto &load = circuit.loads[net][0];
    for (int rise = 0; rise < 2; ++rise)
      join(parent, 2 * site(driver, -1) + rise, 2 * site(load.first, load.second) + rise);
  }

  std::vector<int> size(parent.size(), 0);
  for (size_t item = 0; item < parent.size(); ++item) ++size[find(parent, static_cast<int>(item))];
  std::vector<TransitionFault> faults;
  for (size_t item = 0; item < parent.size(); ++item) {
    if (find(parent, static_cast<int>(item)) != static_cast<int>(item)) continue;
    const auto &where = sites[item >> 1];
    faults.push_back({where.first, where.second, static_cast<int>(item & 1), size[item], clock[item >> 1] != 0});
  }
  return faults;
}

int site_net(const Circuit &circuit, const TransitionFault &fault) {
  const Node &node = circuit.nodes[fault.node];
  return fault.pin < 0 ? node.output : node.inputs[fault.pin];
}

std::string transition_label(const Circuit &circuit, const TransitionFault &fault) {
  return circuit.nodes[fault.node].instance + "/" + circuit.pin_name(fault.node, fault.pin) +
         (fault.rise ? " str" : " stf");
}

uint64_t detect_transition(FaultSimulator &simulator, const Circuit &circuit, const TransitionFault &fault,
                           const Frame &launch, const Frame &capture) {
  if (fault.clock) {
    Fault stuck{fault.node, fault.pin, 0, 1};
    return fault.rise ? simulator.detect_two(stuck, launch, capture, true, false) : simulator.detect(stuck, capture);
  }
  const int before = fault.rise ? 0 : 1;
  const int net = site_net(circuit, fault);
  const Value first = launch.nets[net], second = capture.nets[net];
  uint64_t ready = known(first) & known(second) & (before ? first.one & second.zero : first.zero & second.one);
  ready &= capture.valid;
  if (!ready) return 0;
  return simulator.detect({fault.node, fault.pin, before, 1}, capture) & ready;
}

Unrolled unroll(const Circuit &circuit) {
  Unrolled result;
  Circuit &target = result.circuit;
  const int nets = static_cast<int>(circuit.net_names.size());
  const int nodes = static_cast<int>(circuit.nodes.size());
  result.launch_net.assign(nets, -1);
  result.capture_net.assign(nets, -1);
  result.launch_node.assign(nodes, -1);
  result.capture_node.assign(nodes, -1);
  result.q_buffer.assign(nodes, -1);
  auto add_net = [&](const std::string &name) {
    target.net_names.push_back(name);
    return static_cast<int>(target.net_names.size()) - 1;
  };

  target.types = circuit.types;
  CellType next{"flop_next", {"D", "SCD", "SCE", "CLK", "RESET_B", "Q"}, {}};
  for (const char *token : {"i4", "i3", "i2", "i1", "&", "i2", "~", "i0", "&", "|", "&", "i3", "~", "i5", "&", "|", "&"}) {
    std::string text = token;
    if (text == "&") next.program.push_back({Op::And, 0});
    else if (text == "|") next.program.push_back({Op::Or, 0});
    else if (text == "~") next.program.push_back({Op::Not, 0});
    else next.program.push_back({Op::Input, static_cast<uint8_t>(text[1] - '0')});
  }
  const int next_type = static_cast<int>(target.types.size());
  target.types.push_back(next);
  const int buffer_type = next_type + 1;
  target.types.push_back({"flop_q", {"A"}, {{Op::Input, 0}}});

  for (const Port &port : circuit.inputs) {
    int net = add_net(port.name);
    result.launch_net[port.net] = result.capture_net[port.net] = net;
    target.inputs.push_back({port.name, net, port.role});
  }
  for (const Node &node : circuit.nodes) {
    if (node.output < 0) continue;
    const std::string &name = circuit.net_names[node.output];
    if (node.kind == Kind::Const || node.kind == Kind::MacroOut) {
      result.launch_net[node.output] = result.capture_net[node.output] = add_net(name);
    } else {
      result.launch_net[node.output] = add_net(name);
      result.capture_net[node.output] = add_net(name + "@capture");
    }
  }
  const int zero = add_net("@zero"), one = add_net("@one");

  auto mapped = [](const std::vector<int> &inputs, const std::vector<int> &map) {
    std::vector<int> out;
    for (int net : inputs) out.push_back(map[net]);
    return out;
  };
  auto add_node = [&](Node node) {
    target.nodes.push_back(std::move(node));
    return static_cast<int>(target.nodes.size()) - 1;
  };
  for (int index = 0; index < nodes; ++index) {
    const Node &node = circuit.nodes[index];
    switch (node.kind) {
      case Kind::Const:
      case Kind::MacroOut: {
        Node copy = node;
        copy.output = result.launch_net[node.output];
        add_node(copy);
        break;
      }
      case Kind::MacroIn: {
        Node copy = node;
        copy.inputs = mapped(node.inputs, result.capture_net);
        result.capture_node[index] = add_node(copy);
        break;
      }
      case Kind::Gate:
      case Kind::ClockGate: {
        Node first = node, second = node;
        first.output = result.launch_net[node.output];
        first.inputs = mapped(node.inputs, result.launch_net);
        second.output = result.capture_net[node.output];
        second.inputs = mapped(node.inputs, result.capture_net);
        result.launch_node[index] = add_node(first);
        result.capture_node[index] = add_node(second);
        break;
      }
      case Kind::Flop: {
        Node first;
        first.kind = Kind::Gate;
        first.type = next_type;
        first.instance = node.instance;
        first.inputs = mapped(node.inputs, result.launch_net);
        first.inputs.push_back(result.launch_net[node.output]);
        first.output = result.capture_net[node.output];
        // The launched state reaches the logic through a buffer of its own, so that a fault on
        // the Q pin leaves the flop's own state alone.
        first.output = add_net(node.instance + "@state");
        Node pin;
        pin.kind = Kind::Gate;
        pin.type = buffer_type;
        pin.instance = node.instance;
        pin.inputs = {first.output};
        pin.output = result.capture_net[node.output];
        Node second = first;
        second.inputs = mapped(node.inputs, result.capture_net);
        second.inputs.push_back(first.output);
        second.output = add_net(node.instance + "@next");
        result.launch_node[index] = add_node(first);
        result.q_buffer[index] = add_node(pin);
        result.capture_node[index] = add_node(second);
        break;
      }
    }
  }
  Node low, high;
  low.kind = high.kind = Kind::Const;
  low.instance = high.instance = "const";
  low.value = 0;
  high.value = 1;
  low.output = zero;
  high.output = one;
  add_node(low);
  add_node(high);

  // The flops come last, in the model's order, each observing its capture next state.
  std::vector<int> flop_node(nodes, -1);
  for (size_t index = 0; index < circuit.flops.size(); ++index) {
    int node = circuit.flops[index];
    const Node &item = circuit.nodes[node];
    Node flop = item;
    flop.output = result.launch_net[item.output];
    flop.inputs = {target.nodes[result.capture_node[node]].output, zero, zero, one, one};
    flop_node[node] = add_node(flop);
  }
  result.flop_of_node.assign(target.nodes.size(), -1);
  for (size_t index = 0; index < circuit.flops.size(); ++index)
    result.flop_of_node[flop_node[circuit.flops[index]]] = static_cast<int>(index);

  for (const Chain &chain : circuit.chains) {
    Chain copy = chain;
    for (Link &link : copy.links) link.flop = flop_node[link.flop];
    target.chains.push_back(copy);
    for (const Port &port : circuit.outputs)
      if (port.name == chain.scan_out) target.outputs.push_back({port.name, result.capture_net[port.net], Role::Free});
  }
  derive(target, "the two-cycle model");
  return result;
}

TransitionTarget target_of(const Unrolled &unrolled, const Circuit &circuit, const TransitionFault &fault) {
  TransitionTarget target{{-1, -1, 0, 1}, -1, 0};
  const Node &node = circuit.nodes[fault.node];
  if (node.kind == Kind::MacroIn || node.kind == Kind::MacroOut || node.kind == Kind::Const) return target;
  if (fault.clock) {
    const std::vector<int> &copy = fault.rise ? unrolled.launch_node : unrolled.capture_node;
    target.fault = {copy[fault.node], fault.pin, 0, 1};
    return target;
  }
  const int before = fault.rise ? 0 : 1;
  if (node.kind == Kind::Flop && fault.pin < 0)
    target.fault = {unrolled.q_buffer[fault.node], -1, before, 1};
  else
    target.fault = {unrolled.capture_node[fault.node], fault.pin, before, 1};
  target.launch_net = unrolled.launch_net[site_net(circuit, fault)];
  target.launch_value = before;
  return target;
}

}  // namespace atpg
