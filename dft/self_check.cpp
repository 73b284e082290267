#include "self_check.hpp"

#include <algorithm>
#include <cstdio>
#include <iterator>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "patterns.hpp"
#include "shift.hpp"

namespace atpg {

namespace {

// Plain three-valued evaluation, written apart from the 64-wide one
using Trit = int;
constexpr Trit X = 2;

Trit trit_and(Trit a, Trit b) { return a == 0 || b == 0 ? 0 : a == 1 && b == 1 ? 1 : X; }
Trit trit_or(Trit a, Trit b) { return a == 1 || b == 1 ? 1 : a == 0 && b == 0 ? 0 : X; }
Trit trit_not(Trit a) { return a == X ? X : 1 - a; }
Trit trit_xor(Trit a, Trit b) { return a == X || b == X ? X : a ^ b; }
Trit merge(Trit a, Trit b) { return a == b ? a : X; }

Trit run_program(const CellType &type, const std::vector<Trit> &inputs) {
  std::vector<Trit> stack;
  for (const Instruction &instruction : type.program) {
    Trit top = stack.empty() ? X : stack.back();
    switch (instruction.op) {
      case Op::Input: stack.push_back(inputs[instruction.input]); break;
      case Op::Zero: stack.push_back(0); break;
      case Op::One: stack.push_back(1); break;
      case Op::Not: stack.back() = trit_not(top); break;
      case Op::And:
      case Op::Or:
      case Op::Xor: {
        stack.pop_back();
        Trit below = stack.back();
        stack.back() = instruction.op == Op::And ? trit_and(below, top)
                       : instruction.op == Op::Or ? trit_or(below, top) : trit_xor(below, top);
        break;
      }
    }
  }
  return stack.back();
}

Trit port_value(Role role, Cycle cycle, Trit free, Trit scan) {
  switch (role) {
    case Role::Clock: return cycle == Cycle::Start ? X : cycle == Cycle::Reset ? 0 : 1;
    case Role::Hold0: return 0;
    case Role::Hold1: return 1;
    case Role::Reset: return cycle == Cycle::Capture || cycle == Cycle::Shift ? 1 : 0;
    case Role::ScanEnable: return cycle == Cycle::Shift || cycle == Cycle::Start ? 1 : 0;
    case Role::ScanIn: return cycle == Cycle::Shift ? scan : 0;
    case Role::Free: return cycle == Cycle::Capture || cycle == Cycle::Reset ? free : 0;
  }
  return X;
}

// One copy of the circuit, with at most one fault, settled by repeated passes in file order
struct Machine {
  explicit Machine(const Circuit &source, const Fault *injected = nullptr) : circuit(source), fault(injected) {}

  const Circuit &circuit;
  const Fault *fault;
  std::vector<Trit> nets;

  Trit pin(int node, int index) const {
    if (fault && fault->node == node && fault->pin == index) return fault->value;
    return nets[circuit.nodes[node].inputs[index]];
  }

  void settle(const std::vector<Trit> &ports, const std::vector<Trit> &state) {
    nets.assign(circuit.net_names.size(), X);
    for (size_t port = 0; port < circuit.inputs.size(); ++port) nets[circuit.inputs[port].net] = ports[port];
    int flop = 0;
    for (size_t node = 0; node < circuit.nodes.size(); ++node) {
      const Node &item = circuit.nodes[node];
      if (item.kind == Kind::Flop) nets[item.output] = state[flop++];
      if (item.kind == Kind::Const) nets[item.output] = item.value;
    }
    if (fault && fault->pin < 0) nets[circuit.nodes[fault->node].output] = fault->value;
    for (bool changed = true; changed;) {
      changed = false;
      for (size_t node = 0; node < circuit.nodes.size(); ++node) {
        const Node &item = circuit.nodes[node];
        if (item.kind != Kind::Gate && item.kind != Kind::ClockGate) continue;
        std::vector<Trit> inputs;
        for (size_t index = 0; index < item.inputs.size(); ++index) inputs.push_back(pin(static_cast<int>(node), static_cast<int>(index)));
        Trit value = item.kind == Kind::ClockGate ? trit_and(inputs[2], trit_or(inputs[0], inputs[1]))
                                                  : run_program(circuit.types[item.type], inputs);
        if (fault && fault->pin < 0 && fault->node == static_cast<int>(node)) value = fault->value;
        if (value != nets[item.output]) {
          nets[item.output] = value;
          changed = true;
        }
      }
    }
  }

  Trit next(int node, Trit state) const {
    Trit reset_b = pin(node, FlopResetB), clock = pin(node, FlopClk), enable = pin(node, FlopSce);
    Trit data = enable == 1 ? pin(node, FlopScd) : enable == 0 ? pin(node, FlopD) : merge(pin(node, FlopScd), pin(node, FlopD));
    Trit clocked = clock == 1 ? data : clock == 0 ? state : merge(data, state);
    return reset_b == 0 ? 0 : reset_b == 1 ? clocked : merge(0, clocked);
  }
};

Trit bit_of(Value value, int bit) {
  int zero = (value.zero >> bit) & 1, one = (value.one >> bit) & 1;
  return zero && one ? X : one;
}

class Checker {
 public:
  Checker(const Network &network, uint64_t seed, int threads)
      : network_(network), circuit_(network.circuit), seed_(seed), threads_(threads) {}

  int run() {
    capture_model();
    shift_rule();
    procedure();
    return failures_;
  }

 private:
  void fail(const std::string &message) {
    if (++failures_ <= 20) std::fprintf(stderr, "self-check: %s\n", message.c_str());
  }

  std::vector<Trit> ports(Cycle cycle, const Pattern *pattern, const std::vector<Trit> &scan) const {
    std::vector<Trit> values(circuit_.inputs.size());
    int free = 0;
    for (size_t port = 0; port < circuit_.inputs.size(); ++port) {
      const Port &item = circuit_.inputs[port];
      Trit free_value = item.role == Role::Free && pattern ? pattern->input(free) : 0;
      if (item.role == Role::Free) ++free;
      Trit scan_value = X;
      for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
        if (circuit_.chains[chain].scan_in == item.name && !scan.empty()) scan_value = scan[chain];
      values[port] = port_value(item.role, cycle, free_value, scan_value);
    }
    return values;
  }

  std::vector<Trit> loaded(const Pattern &pattern) const {
    std::vector<Trit> state;
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
      state.push_back(circuit_.chain_of_flop[circuit_.flops[flop]] >= 0 ? pattern.flop(static_cast<int>(flop)) : X);
    return state;
  }

  // Capture model: every fault against every pattern, naive against the 64-wide propagation
  void capture_model() {
    const int flops = static_cast<int>(circuit_.flops.size());
    const int bits = static_cast<int>(network_.free_inputs.size()) + flops;
    std::vector<Pattern> patterns;
    Random random(seed_);
    for (int reset = 0; reset < 2; ++reset) {
      int count = bits <= 11 ? 1 << bits : 1024;
      for (int index = 0; index < count; ++index) {
        Pattern pattern = random_pattern(network_, random, reset);
        if (bits <= 11)
          for (int bit = 0; bit < bits; ++bit) {
            int value = (index >> bit) & 1;
            if (bit < static_cast<int>(network_.free_inputs.size()))
              pattern.set_input(bit, value);
            else
              pattern.set_flop(bit - static_cast<int>(network_.free_inputs.size()), value);
          }
        patterns.push_back(pattern);
      }
    }

    FaultSimulator simulator(network_);
    Frame frame;
    int checked = 0;
    for (size_t start = 0; start < patterns.size(); start += 64) {
      size_t count = std::min<size_t>(64, patterns.size() - start);
      pattern_frame(network_, patterns, start, count, frame);
      std::vector<uint64_t> masks;
      for (const Fault &fault : circuit_.faults) masks.push_back(simulator.detect(fault, frame));
      for (size_t bit = 0; bit < count; ++bit) {
        const Pattern &pattern = patterns[start + bit];
        Cycle cycle = pattern.reset ? Cycle::Reset : Cycle::Capture;
        std::vector<Trit> state = loaded(pattern);
        Machine good(circuit_);
        good.settle(ports(cycle, &pattern, {}), state);
        for (size_t net = 0; net < good.nets.size(); ++net)
          if (good.nets[net] != bit_of(frame.nets[net], static_cast<int>(bit)))
            fail("pattern " + std::to_string(start + bit) + ": net " + circuit_.net_names[net] + " is " +
                 std::to_string(bit_of(frame.nets[net], static_cast<int>(bit))) + ", expected " + std::to_string(good.nets[net]));
        for (size_t index = 0; index < circuit_.faults.size(); ++index) {
          Machine bad(circuit_, &circuit_.faults[index]);
          bad.settle(ports(cycle, &pattern, {}), state);
          bool detected = false;
          if (!pattern.reset)
            for (int port : network_.strobed_outputs) {
              int net = circuit_.outputs[port].net;
              detected |= good.nets[net] != X && bad.nets[net] != X && good.nets[net] != bad.nets[net];
            }
          for (int flop = 0; flop < flops; ++flop) {
            int node = circuit_.flops[flop];
            if (circuit_.chain_of_flop[node] < 0) continue;
            Trit expected = good.next(node, state[flop]), seen = bad.next(node, state[flop]);
            detected |= expected != X && seen != X && expected != seen;
          }
          bool fast = (masks[index] >> bit) & 1;
          if (detected != fast)
            fail("pattern " + std::to_string(start + bit) + (pattern.reset ? " (reset) " : " ") +
                 circuit_.fault_label(circuit_.faults[index]) + ": simulation says " + (fast ? "" : "not ") +
                 "detected, the plain evaluation " + (detected ? "detected" : "not detected"));
          ++checked;
        }
      }
    }
    std::fprintf(stderr, "self-check: capture model, %zu patterns (%s) x %zu faults, %d pairs compared\n",
                 patterns.size(), bits <= 11 ? "every load and input" : "random", circuit_.faults.size(), checked);
  }

  // The shift rule, restated: sink values in the shift cycle and paths to X sinks
  void shift_rule() {
    std::vector<char> fast = find_shift_affecting(network_, threads_);
    std::vector<Trit> state(circuit_.flops.size(), X);
    Machine good(circuit_);
    good.settle(ports(Cycle::Shift, nullptr, {}), state);
    auto sinks = [&](const Machine &machine, int node) {
      const Node &item = circuit_.nodes[node];
      std::vector<int> pins;
      if (item.kind == Kind::Flop) {
        pins = {FlopScd, FlopSce, FlopClk, FlopResetB};
        if (good.pin(node, FlopSce) != 1) pins.push_back(FlopD);
      } else if (item.kind == Kind::ClockGate) {
        pins = {GateSce, GateClk};
        if (good.pin(node, GateSce) != 1) pins.push_back(GateEnable);
      }
      std::vector<std::pair<int, Trit>> values;
      for (int pin : pins) values.push_back({pin, machine.pin(node, pin)});
      return values;
    };
    int affecting = 0;
    for (size_t index = 0; index < circuit_.faults.size(); ++index) {
      const Fault &fault = circuit_.faults[index];
      Machine bad(circuit_, &fault);
      bad.settle(ports(Cycle::Shift, nullptr, {}), state);
      bool changed = false;
      for (size_t node = 0; node < circuit_.nodes.size(); ++node) {
        auto before = sinks(good, static_cast<int>(node)), after = sinks(bad, static_cast<int>(node));
        for (size_t pin = 0; pin < before.size(); ++pin)
          changed |= before[pin].second != X && before[pin].second != after[pin].second;
      }
      for (int port : network_.scan_out_port) {
        int net = circuit_.outputs[port].net;
        changed |= good.nets[net] != X && good.nets[net] != bad.nets[net];
      }

      // structural reach from the fault site to a sink whose good value is X
      std::vector<std::pair<int, int>> front;
      const Node &site = circuit_.nodes[fault.node];
      if (fault.pin >= 0) front.push_back({fault.node, fault.pin});
      std::vector<char> seen(circuit_.net_names.size(), 0);
      std::vector<int> nets;
      if (fault.pin < 0) nets.push_back(site.output);
      bool reaches = false;
      while (!front.empty() || !nets.empty()) {
        if (!nets.empty()) {
          int net = nets.back();
          nets.pop_back();
          if (seen[net]) continue;
          seen[net] = 1;
          for (int port : network_.scan_out_port)
            if (circuit_.outputs[port].net == net && good.nets[net] == X) reaches = true;
          for (const auto &load : circuit_.loads[net]) front.push_back(load);
          continue;
        }
        auto [node, pin] = front.back();
        front.pop_back();
        const Node &item = circuit_.nodes[node];
        for (const auto &sink : sinks(good, node))
          if (sink.first == pin && good.nets[item.inputs[pin]] == X) reaches = true;
        if (item.kind == Kind::Gate || item.kind == Kind::ClockGate) nets.push_back(item.output);
      }
      bool expected = changed || reaches;
      affecting += expected;
      if (expected != static_cast<bool>(fast[index]))
        fail(circuit_.fault_label(fault) + ": shift rule gives " + std::to_string(fast[index]) + ", restated " +
             std::to_string(expected));
    }
    std::fprintf(stderr, "self-check: shift rule, %d of %zu faults disturb the shift\n", affecting, circuit_.faults.size());
  }

  // The whole procedure, cycle by cycle from the PATTERN text, for every fault
  void procedure() {
    Random random(seed_ ^ 0x5eedull);
    std::vector<Pattern> patterns;
    Pattern ones = random_pattern(network_, random, true);
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop) ones.set_flop(static_cast<int>(flop), 1);
    patterns.push_back(ones);
    patterns.push_back(random_pattern(network_, random, true));
    for (int index = 0; index < 16; ++index) patterns.push_back(random_pattern(network_, random, index == 7));

    std::vector<Response> responses;
    Frame frame;
    for (size_t index = 0; index < patterns.size(); ++index) {
      pattern_frame(network_, patterns, index, 1, frame);
      responses.push_back(response_of(network_, frame, 0));
    }
    std::ostringstream text;
    write_patterns(text, network_, patterns, responses);
    struct Applied {
      bool reset = false;
      std::string in, out;
      std::map<int, std::string> load, unload;
    };
    std::vector<Applied> applied;
    std::vector<std::string> output_names;
    std::istringstream lines(text.str());
    std::string line;
    while (std::getline(lines, line)) {
      std::istringstream fields(line);
      std::string key;
      fields >> key;
      if (key == "outputs") {
        std::string name;
        while (fields >> name) output_names.push_back(name);
      } else if (key == "pattern") {
        int index;
        std::string kind;
        fields >> index >> kind;
        applied.push_back({});
        applied.back().reset = kind == "reset";
      } else if (key == "in") {
        fields >> applied.back().in;
      } else if (key == "out") {
        fields >> applied.back().out;
      } else if (key == "load" || key == "unload") {
        int chain;
        std::string bits;
        fields >> chain >> bits;
        (key == "load" ? applied.back().load : applied.back().unload)[chain] = bits;
      }
    }
    if (applied.size() != patterns.size()) fail("the PATTERN text holds " + std::to_string(applied.size()) + " patterns");

    // every detecting pattern, from the capture model and from the procedure simulation
    FaultSimulator simulator(network_);
    std::vector<std::vector<int>> fast(circuit_.faults.size());
    for (size_t index = 0; index < patterns.size(); ++index) {
      pattern_frame(network_, patterns, index, 1, frame);
      for (size_t fault = 0; fault < circuit_.faults.size(); ++fault)
        if (simulator.detect(circuit_.faults[fault], frame)) fast[fault].push_back(static_cast<int>(index));
    }
    std::vector<char> affecting = find_shift_affecting(network_, threads_);
    std::vector<int> shift_list;
    for (size_t fault = 0; fault < circuit_.faults.size(); ++fault)
      if (affecting[fault]) shift_list.push_back(static_cast<int>(fault));
    std::vector<std::vector<int>> every;
    std::vector<int> shift_first = simulate_procedure(network_, patterns, responses, shift_list, threads_, 0, nullptr, &every);
    for (size_t item = 0; item < shift_list.size(); ++item) {
      fast[shift_list[item]] = every[item];
      if (shift_first[item] != (every[item].empty() ? -1 : every[item][0]))
        fail(circuit_.fault_label(circuit_.faults[shift_list[item]]) + ": first detection disagrees with the list");
    }
    std::vector<int> dropped = simulate_procedure(network_, patterns, responses, shift_list, threads_, 0, nullptr);
    if (dropped != shift_first) fail("the procedure simulation with fault dropping gives other first patterns");

    // Alone in its group, a fault cannot borrow the flops another fault makes the simulation
    // evaluate.
    for (size_t item = 0; item < shift_list.size(); ++item) {
      std::vector<std::vector<int>> alone;
      simulate_procedure(network_, patterns, responses, {shift_list[item]}, 1, 0, nullptr, &alone);
      if (alone[0] != every[item])
        fail(circuit_.fault_label(circuit_.faults[shift_list[item]]) + ": simulated alone, detected by other patterns");
    }

    const int length = shift_length(circuit_);
    auto run = [&](const Fault *fault, int frozen, Trit start) {
      Machine machine(circuit_, fault);
      std::vector<Trit> state(circuit_.flops.size(), X);
      if (frozen >= 0) state[frozen] = start;
      auto clock = [&]() {
        for (size_t flop = 0; flop < state.size(); ++flop) state[flop] = machine.next(circuit_.flops[flop], state[flop]);
      };
      std::vector<int> found;
      auto seen = [&](Trit value, char expected, int pattern) {
        if (expected == 'X') return;
        Trit want = expected - '0';
        if (!fault && value != want)
          fail("the good machine shows " + std::to_string(value) + " where pattern " + std::to_string(pattern) +
               " expects " + expected);
        if (value != X && value != want && (found.empty() || found.back() != pattern)) found.push_back(pattern);
      };
      for (int cycle = 0; cycle < 2; ++cycle) {
        machine.settle(ports(Cycle::Start, nullptr, {}), state);
        clock();
      }
      for (size_t index = 0; index <= applied.size(); ++index) {
        for (int cycle = 0; cycle < length; ++cycle) {
          std::vector<Trit> scan(circuit_.chains.size(), 0);
          for (size_t chain = 0; chain < scan.size(); ++chain) {
            int pad = length - circuit_.chains[chain].length;
            if (index < applied.size() && cycle >= pad) scan[chain] = applied[index].load[chain][cycle - pad] - '0';
          }
          machine.settle(ports(Cycle::Shift, nullptr, scan), state);
          if (index > 0)
            for (size_t chain = 0; chain < scan.size(); ++chain)
              if (cycle < circuit_.chains[chain].length)
                seen(machine.nets[circuit_.outputs[network_.scan_out_port[chain]].net],
                     applied[index - 1].unload[static_cast<int>(chain)][cycle], static_cast<int>(index) - 1);
          clock();
        }
        if (index == applied.size()) break;
        Pattern inputs = empty_pattern(network_);
        for (size_t input = 0; input < applied[index].in.size(); ++input)
          inputs.set_input(static_cast<int>(input), applied[index].in[input] - '0');
        machine.settle(ports(applied[index].reset ? Cycle::Reset : Cycle::Capture, &inputs, {}), state);
        if (!applied[index].reset)
          for (size_t output = 0; output < output_names.size(); ++output)
            for (const Port &port : circuit_.outputs)
              if (port.name == output_names[output])
                seen(machine.nets[port.net], applied[index].out[output], static_cast<int>(index));
        clock();
      }
      return found;
    };

    auto show = [](const std::vector<int> &list) {
      std::string text;
      for (int pattern : list) text += " " + std::to_string(pattern);
      return text.empty() ? std::string(" none") : text;
    };
    if (!run(nullptr, -1, X).empty()) fail("the good machine detects itself");
    int detected = 0;
    for (size_t index = 0; index < circuit_.faults.size(); ++index) {
      int flop = frozen_flop(circuit_.faults[index]);
      std::vector<int> expected = run(&circuit_.faults[index], flop, 0);
      if (flop >= 0) {
        std::vector<int> other = run(&circuit_.faults[index], flop, 1), both;
        std::set_intersection(expected.begin(), expected.end(), other.begin(), other.end(), std::back_inserter(both));
        expected = both;
      }
      detected += !expected.empty();
      if (expected != fast[index])
        fail(circuit_.fault_label(circuit_.faults[index]) + (affecting[index] ? " (shift)" : "") +
             ": detected by patterns" + show(fast[index]) + ", by the cycle-by-cycle bench" + show(expected));
    }
    std::fprintf(stderr, "self-check: procedure, %zu patterns, %d of %zu faults detected, %zu disturb the shift\n",
                 patterns.size(), detected, circuit_.faults.size(), shift_list.size());
  }

  // The flop whose clock alone the fault stops in every cycle, if it is never reset: its start
  // value stays unknown but fixed, so the bench is run with it at 0 and at 1.
  int frozen_flop(const Fault &fault) const {
    if (fault.value != 0) return -1;
    std::vector<char> seen(circuit_.net_names.size(), 0);
    std::vector<int> nets;
    std::vector<std::pair<int, int>> pins;
    if (fault.pin < 0)
      nets.push_back(circuit_.nodes[fault.node].output);
    else
      pins.push_back({fault.node, fault.pin});
    int found = -1;
    while (!nets.empty() || !pins.empty()) {
      if (!nets.empty()) {
        int net = nets.back();
        nets.pop_back();
        if (seen[net]) continue;
        seen[net] = 1;
        for (const Port &port : circuit_.outputs)
          if (port.net == net) return -1;
        for (const auto &load : circuit_.loads[net]) pins.push_back(load);
        continue;
      }
      auto [node, pin] = pins.back();
      pins.pop_back();
      const Node &item = circuit_.nodes[node];
      if (item.kind == Kind::Gate || item.kind == Kind::ClockGate) {
        nets.push_back(item.output);
      } else if (item.kind == Kind::Flop) {
        if (pin != FlopClk || (found >= 0 && found != node)) return -1;
        found = node;
      }
    }
    if (found < 0) return -1;
    for (Cycle cycle : {Cycle::Start, Cycle::Shift, Cycle::Capture, Cycle::Reset}) {
      std::vector<Trit> values(circuit_.inputs.size());
      for (size_t port = 0; port < circuit_.inputs.size(); ++port)
        values[port] = port_value(circuit_.inputs[port].role, cycle, X, X);
      Machine machine(circuit_, &fault);
      machine.settle(values, std::vector<Trit>(circuit_.flops.size(), X));
      if (machine.pin(found, FlopResetB) != 1 || machine.pin(found, FlopClk) != 0) return -1;
    }
    int index = 0;
    while (circuit_.flops[index] != found) ++index;
    return index;
  }

  const Network &network_;
  const Circuit &circuit_;
  uint64_t seed_;
  int threads_;
  int failures_ = 0;
};

}  // namespace

int self_check(const Network &network, uint64_t seed, int threads) {
  Checker checker(network, seed, threads);
  return checker.run();
}

}  // namespace atpg
