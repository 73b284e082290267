#include "self_check.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iterator>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "patterns.hpp"
#include "sat_atpg.hpp"
#include "shift.hpp"
#include "transition.hpp"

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

  // Macro outputs are X unless given, by node.
  void settle(const std::vector<Trit> &ports, const std::vector<Trit> &state,
              const std::map<int, Trit> &macro_outputs = {}) {
    nets.assign(circuit.net_names.size(), X);
    for (size_t port = 0; port < circuit.inputs.size(); ++port) nets[circuit.inputs[port].net] = ports[port];
    int flop = 0;
    for (size_t node = 0; node < circuit.nodes.size(); ++node) {
      const Node &item = circuit.nodes[node];
      if (item.kind == Kind::Flop) nets[item.output] = state[flop++];
      if (item.kind == Kind::Const) nets[item.output] = item.value;
      auto given = macro_outputs.find(static_cast<int>(node));
      if (given != macro_outputs.end()) nets[item.output] = given->second;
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
    transition_model();
    shift_rule();
    procedure();
    return failures_;
  }

  int check_files(const std::string &faults_path, const std::string &patterns_path,
                  const std::string &transition_path) {
    classes(faults_path, patterns_path);
    if (!transition_path.empty()) transition_classes(transition_path, patterns_path);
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

  struct Applied {
    bool reset = false;
    bool chain = false;
    bool transition = false;
    std::string in, out;
    std::map<int, std::string> load, unload;
  };

  std::vector<Trit> clocked(const Machine &machine, const std::vector<Trit> &state) const {
    std::vector<Trit> next(state.size());
    for (size_t flop = 0; flop < state.size(); ++flop) next[flop] = machine.next(circuit_.flops[flop], state[flop]);
    return next;
  }

  // Launch and capture of one transition pattern, the fault in its place: a site slow to
  // change keeps its old value through the capture cycle, a clock pin slow to rise misses the
  // launch edge and one slow to fall the capture edge.
  bool transition_detected(const TransitionFault &fault, const Pattern &pattern) const {
    const std::vector<Trit> in = ports(Cycle::Capture, &pattern, {});
    const std::vector<Trit> state = loaded(pattern);
    Machine first(circuit_), second(circuit_);
    first.settle(in, state);
    const std::vector<Trit> launched = clocked(first, state);
    second.settle(in, launched);
    const std::vector<Trit> captured = clocked(second, launched);
    std::vector<Trit> seen;
    if (fault.clock) {
      Fault stuck{fault.node, fault.pin, 0, 1};
      Machine bad(circuit_, &stuck);
      if (fault.rise) {
        bad.settle(in, state);
        std::vector<Trit> missed = clocked(bad, state);
        Machine after(circuit_);
        after.settle(in, missed);
        seen = clocked(after, missed);
      } else {
        bad.settle(in, launched);
        seen = clocked(bad, launched);
      }
    } else {
      const int before = fault.rise ? 0 : 1;
      const int net = site_net(circuit_, fault);
      if (first.nets[net] != before || second.nets[net] != 1 - before) return false;
      Fault stuck{fault.node, fault.pin, before, 1};
      Machine bad(circuit_, &stuck);
      bad.settle(in, launched);
      seen = clocked(bad, launched);
    }
    for (size_t flop = 0; flop < captured.size(); ++flop)
      if (circuit_.chain_of_flop[circuit_.flops[flop]] >= 0 && captured[flop] != X && seen[flop] != X &&
          captured[flop] != seen[flop])
        return true;
    return false;
  }

  // Every transition fault against every pattern (every load and input of a small model),
  // plain against the 64-wide simulation
  void transition_model() {
    const int inputs = static_cast<int>(network_.free_inputs.size());
    const int bits = inputs + static_cast<int>(circuit_.flops.size());
    std::vector<Pattern> patterns;
    Random random(seed_ ^ 0x7a5eull);
    int count = bits <= 11 ? 1 << bits : 1024;
    for (int index = 0; index < count; ++index) {
      Pattern pattern = random_pattern(network_, random, false);
      pattern.transition = true;
      if (bits <= 11)
        for (int bit = 0; bit < bits; ++bit) {
          if (bit < inputs) pattern.set_input(bit, (index >> bit) & 1);
          else pattern.set_flop(bit - inputs, (index >> bit) & 1);
        }
      patterns.push_back(pattern);
    }
    const std::vector<TransitionFault> faults = transition_faults(network_);
    FaultSimulator simulator(network_);
    Frame launch, capture;
    int checked = 0, detected = 0;
    for (size_t start = 0; start < patterns.size(); start += 64) {
      size_t width = std::min<size_t>(64, patterns.size() - start);
      transition_frames(network_, patterns, start, width, launch, capture);
      for (const TransitionFault &fault : faults) {
        uint64_t mask = detect_transition(simulator, circuit_, fault, launch, capture);
        for (size_t bit = 0; bit < width; ++bit) {
          bool fast = (mask >> bit) & 1, plain = transition_detected(fault, patterns[start + bit]);
          detected += plain;
          ++checked;
          if (fast != plain)
            fail("transition pattern " + std::to_string(start + bit) + " " + transition_label(circuit_, fault) +
                 ": simulation says " + (fast ? "" : "not ") + "detected, the plain evaluation " +
                 (plain ? "detected" : "not detected"));
        }
      }
    }
    std::fprintf(stderr, "self-check: transition model, %zu patterns (%s) x %zu faults, %d pairs compared, %d detecting\n",
                 patterns.size(), bits <= 11 ? "every load and input" : "random", faults.size(), checked, detected);
  }

  // The pattern a transition pattern of the file applies, from its input bits and loads
  Pattern applied_pattern(const Applied &applied) const {
    Pattern pattern = empty_pattern(network_);
    pattern.transition = true;
    for (size_t input = 0; input < applied.in.size(); ++input) pattern.set_input(static_cast<int>(input), applied.in[input] - '0');
    for (size_t chain = 0; chain < circuit_.chains.size(); ++chain) {
      const Chain &item = circuit_.chains[chain];
      const std::string &bits = applied.load.at(static_cast<int>(chain));
      for (int character = 0; character < item.length; ++character) {
        const Link &link = item.links[item.length - 1 - character];
        pattern.set_flop(network_.flop_index[link.flop], (bits.at(character) - '0') ^ link.load_invert);
      }
    }
    return pattern;
  }

  // Whether some load and input values detect the transition fault; small models only
  bool has_transition_test(const TransitionFault &fault) {
    const int inputs = static_cast<int>(network_.free_inputs.size());
    std::vector<int> chain_flops;
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
      if (network_.on_chain[flop]) chain_flops.push_back(static_cast<int>(flop));
    const int bits = inputs + static_cast<int>(chain_flops.size());
    if (bits > 20) {
      fail(transition_label(circuit_, fault) + ": " + std::to_string(bits) + " sources, too many to enumerate");
      return true;
    }
    Pattern pattern = empty_pattern(network_);
    pattern.transition = true;
    for (uint32_t combination = 0; combination < (1u << bits); ++combination) {
      for (int bit = 0; bit < bits; ++bit) {
        int value = (combination >> bit) & 1;
        if (bit < inputs) pattern.set_input(bit, value);
        else pattern.set_flop(chain_flops[bit - inputs], value);
      }
      if (transition_detected(fault, pattern)) return true;
    }
    return false;
  }

  // Classes of a transition fault file against the plain evaluation: the fault list and its
  // classes, the tie values, every load and input of the two cycles, the stuck-at fault of the
  // capture cycle in each search mode, and the transition patterns of the pattern file.
  void transition_classes(const std::string &faults_path, const std::string &patterns_path) {
    std::ifstream pattern_stream(patterns_path);
    std::stringstream pattern_text;
    pattern_text << pattern_stream.rdbuf();
    std::vector<Applied> applied = read_applied(pattern_text.str());
    const std::vector<TransitionFault> faults = transition_faults(network_);

    std::ifstream stream(faults_path);
    std::string line;
    std::getline(stream, line);
    if (!stream || line != "recon-transition-faults 1") {
      fail(faults_path + " is not a transition fault file");
      return;
    }
    struct Claim {
      std::string name;
      int pattern = -2;
      int equivalents = 0;
    };
    std::vector<Claim> claimed(faults.size());
    bool ended = false;
    while (std::getline(stream, line)) {
      std::istringstream fields(line);
      std::string key, name;
      int index = -1, pattern = -2, equivalents = 0;
      fields >> key;
      if (key == "end") {
        ended = true;
        continue;
      }
      fields >> index >> name >> pattern >> equivalents;
      if (key != "fault" || !fields || index < 0 || index >= static_cast<int>(claimed.size()) ||
          !claimed[index].name.empty()) {
        fail(faults_path + ": can't read '" + line + "'");
        continue;
      }
      claimed[index] = {name, pattern, equivalents};
    }
    if (!ended) fail(faults_path + " ends without 'end'");

    Machine ties(circuit_);
    ties.settle(std::vector<Trit>(circuit_.inputs.size(), X), std::vector<Trit>(circuit_.flops.size(), X));
    std::map<std::string, int> seen;
    for (size_t index = 0; index < faults.size(); ++index) {
      const TransitionFault &fault = faults[index];
      const Claim &claim = claimed[index];
      const std::string label = transition_label(circuit_, fault);
      if (claim.name.empty()) {
        fail(label + " has no class");
        continue;
      }
      ++seen[claim.name];
      if (claim.equivalents != fault.equivalents)
        fail(label + " is claimed to stand for " + std::to_string(claim.equivalents) + " faults, the fault list gives " +
             std::to_string(fault.equivalents));

      const Fault stuck{fault.node, fault.pin, fault.clock ? 0 : (fault.rise ? 0 : 1), 1};
      std::string expected;
      if (ties.nets[site_net(circuit_, fault)] != X)
        expected = "tied";
      else if (!reaches_observation(stuck))
        expected = "unused";
      else if (!fault.clock && !difference_observed(stuck, ties))
        expected = "blocked";
      if ((claim.name == "unused" || claim.name == "tied" || claim.name == "blocked" || !expected.empty()) &&
          claim.name != expected)
        fail(label + " is claimed " + claim.name + ", the plain evaluation makes it " +
             (expected.empty() ? std::string("neither unused, tied nor blocked") : expected));

      int found = -1;
      for (size_t pattern = 0; pattern < applied.size() && found < 0; ++pattern)
        if (applied[pattern].transition && transition_detected(fault, applied_pattern(applied[pattern])))
          found = static_cast<int>(pattern);
      if (claim.name == "detected" && found != claim.pattern)
        fail(label + " is claimed detected by pattern " + std::to_string(claim.pattern) + ", the plain evaluation " +
             "finds it by " + (found < 0 ? std::string("none") : "pattern " + std::to_string(found)));
      if (claim.name != "detected" && (found >= 0 || claim.pattern != -1))
        fail(label + " is claimed " + claim.name + " but the plain evaluation detects it by pattern " +
             (found < 0 ? std::string("none") : std::to_string(found)));

      if (claim.name == "redundant" || claim.name == "untestable_macro" || claim.name == "untestable_loc") {
        if (has_transition_test(fault)) {
          fail(label + " is claimed " + claim.name + ", but some load detects it");
          continue;
        }
        std::string plain = "untestable_loc";
        if (!fault.clock && circuit_.nodes[fault.node].kind != Kind::MacroIn &&
            circuit_.nodes[fault.node].kind != Kind::MacroOut) {
          if (!has_test(stuck, Search::Relaxed)) plain = "redundant";
          else if (!has_test(stuck, Search::Constrained) && has_test(stuck, Search::MacrosOpen)) plain = "untestable_macro";
        } else if (!fault.clock) {
          plain = "untestable_macro";
        }
        if (plain != claim.name) fail(label + " is claimed " + claim.name + ", the plain evaluation makes it " + plain);
      }
    }
    std::string counts;
    for (const auto &entry : seen) counts += " " + entry.first + " " + std::to_string(entry.second);
    std::fprintf(stderr, "self-check: transition classes of %s and detection by %s, %zu faults:%s\n", faults_path.c_str(),
                 patterns_path.c_str(), faults.size(), counts.c_str());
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
    patterns.push_back(chain_pattern(network_));
    Pattern ones = random_pattern(network_, random, true);
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop) ones.set_flop(static_cast<int>(flop), 1);
    patterns.push_back(ones);
    patterns.push_back(random_pattern(network_, random, true));
    for (int index = 0; index < 4; ++index) {
      patterns.push_back(random_pattern(network_, random, false));
      patterns.back().transition = true;
    }
    for (int index = 0; index < 16; ++index) patterns.push_back(random_pattern(network_, random, index == 7));

    std::vector<Response> responses;
    Frame frame, launch;
    for (size_t index = 0; index < patterns.size(); ++index) {
      if (patterns[index].chain) {
        responses.push_back(chain_response(network_, patterns[index]));
        continue;
      }
      if (patterns[index].transition) {
        transition_frames(network_, patterns, index, 1, launch, frame);
        responses.push_back(response_of(network_, frame, 0));
        continue;
      }
      pattern_frame(network_, patterns, index, 1, frame);
      responses.push_back(response_of(network_, frame, 0));
    }
    std::ostringstream text;
    write_patterns(text, network_, patterns, responses);
    std::vector<Applied> applied = read_applied(text.str());
    std::vector<std::string> output_names = output_names_;
    if (applied.size() != patterns.size()) fail("the PATTERN text holds " + std::to_string(applied.size()) + " patterns");
    if (applied.empty() || !applied[0].chain) fail("the PATTERN text does not begin with the chain test");

    // every detecting pattern, from the capture model and from the procedure simulation
    FaultSimulator simulator(network_);
    std::vector<std::vector<int>> fast(circuit_.faults.size());
    for (size_t index = 0; index < patterns.size(); ++index) {
      if (patterns[index].chain) continue;
      if (patterns[index].transition) {
        transition_frames(network_, patterns, index, 1, launch, frame);
        for (size_t fault = 0; fault < circuit_.faults.size(); ++fault)
          if (simulator.detect_two(circuit_.faults[fault], launch, frame, true, true))
            fast[fault].push_back(static_cast<int>(index));
        continue;
      }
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

    auto show = [](const std::vector<int> &list) {
      std::string text;
      for (int pattern : list) text += " " + std::to_string(pattern);
      return text.empty() ? std::string(" none") : text;
    };
    if (!bench(applied, output_names, nullptr, -1, X).empty()) fail("the good machine detects itself");
    int detected = 0;
    for (size_t index = 0; index < circuit_.faults.size(); ++index) {
      std::vector<int> expected = detecting(applied, output_names, circuit_.faults[index]);
      detected += !expected.empty();
      if (expected != fast[index])
        fail(circuit_.fault_label(circuit_.faults[index]) + (affecting[index] ? " (shift)" : "") +
             ": detected by patterns" + show(fast[index]) + ", by the cycle-by-cycle bench" + show(expected));
    }
    std::fprintf(stderr, "self-check: procedure, %zu patterns, %d of %zu faults detected, %zu disturb the shift\n",
                 patterns.size(), detected, circuit_.faults.size(), shift_list.size());
  }


  // Classes of a fault file against a plain evaluation of each: the tie cells' values, paths
  // to observation points, every source combination of the one-cycle model in each mode, and
  // the tester's procedure on the pattern file.
  void classes(const std::string &faults_path, const std::string &patterns_path) {
    std::ifstream pattern_stream(patterns_path);
    std::stringstream pattern_text;
    pattern_text << pattern_stream.rdbuf();
    std::string header;
    std::getline(pattern_text, header);
    if (!pattern_stream || header != "recon-stuck-at-patterns 3") {
      fail(patterns_path + " is not a pattern file of version 3");
      return;
    }
    std::vector<Applied> applied = read_applied(pattern_text.str());
    std::vector<std::string> output_names = output_names_;
    if (applied.empty() || !applied[0].chain) fail(patterns_path + " does not begin with the chain test");

    std::ifstream stream(faults_path);
    std::string line;
    std::getline(stream, line);
    if (!stream || line != "recon-stuck-at-faults 1") {
      fail(faults_path + " is not a fault file");
      return;
    }
    std::vector<std::pair<std::string, int>> claimed(circuit_.faults.size(), {"", -2});
    bool ended = false;
    while (std::getline(stream, line)) {
      std::istringstream fields(line);
      std::string key, name;
      int index = -1, pattern = -2, flag = -1;
      fields >> key;
      if (key == "end") {
        ended = true;
        continue;
      }
      fields >> index >> name >> pattern >> flag;
      if (key != "fault" || !fields || index < 0 || index >= static_cast<int>(claimed.size()) ||
          !claimed[index].first.empty()) {
        fail(faults_path + ": can't read '" + line + "'");
        continue;
      }
      claimed[index] = {name, pattern};
    }
    if (!ended) fail(faults_path + " ends without 'end'");

    Machine ties(circuit_);
    ties.settle(std::vector<Trit>(circuit_.inputs.size(), X), std::vector<Trit>(circuit_.flops.size(), X));
    std::map<std::string, int> seen;
    for (size_t index = 0; index < circuit_.faults.size(); ++index) {
      const Fault &fault = circuit_.faults[index];
      const std::string &name = claimed[index].first;
      const int pattern = claimed[index].second;
      const std::string label = circuit_.fault_label(fault);
      if (name.empty()) {
        fail(label + " has no class");
        continue;
      }
      ++seen[name];

      const Node &site = circuit_.nodes[fault.node];
      Trit site_value = ties.nets[fault.pin < 0 ? site.output : site.inputs[fault.pin]];
      std::string expected;
      if (!reaches_observation(fault))
        expected = "unused";
      else if (site_value == fault.value)
        expected = "tied";
      else if (site_value == X && !difference_observed(fault, ties))
        expected = "blocked";
      if ((name == "unused" || name == "tied" || name == "blocked" || !expected.empty()) && name != expected)
        fail(label + " is claimed " + name + ", the plain evaluation makes it " +
             (expected.empty() ? std::string("neither unused, tied nor blocked") : expected));

      std::vector<int> found = detecting(applied, output_names, fault);
      if (name == "detected" && (found.empty() || found[0] != pattern))
        fail(label + " is claimed detected by pattern " + std::to_string(pattern) + ", the bench finds it by" +
             (found.empty() ? std::string(" none") : " pattern " + std::to_string(found[0])));
      if (name != "detected" && (!found.empty() || pattern != -1))
        fail(label + " is claimed " + name + " but the bench detects it by pattern " +
             (found.empty() ? std::string("none") : std::to_string(found[0])));

      if (name == "redundant" || name == "untestable_held" || name == "untestable_macro") {
        bool constrained = has_test(fault, Search::Constrained);
        bool opened = has_test(fault, Search::MacrosOpen);
        bool relaxed = has_test(fault, Search::Relaxed);
        std::string plain = constrained ? "testable" : opened ? "untestable_macro" : relaxed ? "untestable_held"
                                                                                         : "redundant";
        if (plain != name) fail(label + " is claimed " + name + ", every source combination makes it " + plain);
      }
    }
    std::string counts;
    for (const auto &entry : seen) counts += " " + entry.first + " " + std::to_string(entry.second);
    std::fprintf(stderr, "self-check: classes of %s and detection by %s, %zu faults:%s\n", faults_path.c_str(),
                 patterns_path.c_str(), circuit_.faults.size(), counts.c_str());
  }

  bool observation_node(int node) const {
    const Node &item = circuit_.nodes[node];
    return item.kind == Kind::MacroIn || (item.kind == Kind::Flop && circuit_.chain_of_flop[node] >= 0);
  }

  // Any path from the site to an output, a chain flop or a macro input; flops off the chains
  // lead on to their Q.
  bool reaches_observation(const Fault &fault) const {
    std::vector<char> seen(circuit_.net_names.size(), 0);
    std::vector<int> nets;
    const Node &site = circuit_.nodes[fault.node];
    if (fault.pin >= 0) {
      if (observation_node(fault.node)) return true;
      nets.push_back(site.output);
    } else {
      nets.push_back(site.output);
    }
    while (!nets.empty()) {
      int net = nets.back();
      nets.pop_back();
      if (net < 0 || seen[net]) continue;
      seen[net] = 1;
      for (const Port &port : circuit_.outputs)
        if (port.net == net) return true;
      for (const auto &load : circuit_.loads[net]) {
        if (observation_node(load.first)) return true;
        nets.push_back(circuit_.nodes[load.first].output);
      }
    }
    return false;
  }

  // Whether a difference can reach an observation point with the tie cells' values in place.
  // A node's output may differ where two input combinations, the first agreeing with the tie
  // values and the second equal to it on every input that cannot differ, give other outputs.
  bool difference_observed(const Fault &fault, const Machine &ties) const {
    std::vector<char> differs(circuit_.net_names.size(), 0);
    std::vector<int> nodes;
    auto pin_differs = [&](int node, int pin) {
      return (node == fault.node && pin == fault.pin) || differs[circuit_.nodes[node].inputs[pin]];
    };
    auto mark = [&](int net) {
      if (differs[net]) return;
      differs[net] = 1;
      for (const auto &load : circuit_.loads[net]) nodes.push_back(load.first);
    };
    if (fault.pin < 0)
      mark(circuit_.nodes[fault.node].output);
    else
      nodes.push_back(fault.node);
    while (!nodes.empty()) {
      int node = nodes.back();
      nodes.pop_back();
      const Node &item = circuit_.nodes[node];
      if (item.kind == Kind::MacroIn) return true;
      const int count = static_cast<int>(item.inputs.size()) + (item.kind == Kind::Flop);
      auto function = [&](const std::vector<Trit> &in) -> Trit {
        if (item.kind == Kind::Flop) {
          Trit data = in[FlopSce] ? in[FlopScd] : in[FlopD];
          return in[FlopResetB] == 0 ? 0 : in[FlopClk] ? data : in[5];
        }
        if (item.kind == Kind::ClockGate) return trit_and(in[2], trit_or(in[0], in[1]));
        return run_program(circuit_.types[item.type], in);
      };
      bool changes = false;
      std::vector<Trit> first(count), second(count);
      for (int a = 0; a < (1 << count) && !changes; ++a) {
        bool agrees = true;
        for (int pin = 0; pin < count; ++pin) {
          first[pin] = (a >> pin) & 1;
          Trit tie = pin < static_cast<int>(item.inputs.size()) ? ties.nets[item.inputs[pin]] : X;
          agrees = agrees && (tie == X || tie == first[pin]);
        }
        if (!agrees) continue;
        for (int b = 0; b < (1 << count) && !changes; ++b) {
          bool allowed = true;
          for (int pin = 0; pin < count; ++pin) {
            second[pin] = (b >> pin) & 1;
            bool free = pin < static_cast<int>(item.inputs.size()) && pin_differs(node, pin);
            allowed = allowed && (free || second[pin] == first[pin]);
          }
          changes = allowed && function(first) != function(second);
        }
      }
      if (!changes) continue;
      if (observation_node(node)) return true;
      mark(item.output);
    }
    for (const Port &port : circuit_.outputs)
      if (differs[port.net]) return true;
    return false;
  }

  // Whether some combination of the one-cycle model's sources detects the fault: in every mode
  // the clock is 1; the held pins, resets, scan_en and scan_in keep their capture values but
  // in the relaxed mode; the macro outputs are X but where the macros are opened, and then
  // their inputs count as observed. Sources that can't reach the fault's cone stay at 0.
  bool has_test(const Fault &fault, Search mode) {
    const bool open = mode != Search::Constrained;
    std::vector<char> cone(circuit_.net_names.size(), 0), support(circuit_.net_names.size(), 0);
    std::vector<int> nets, inputs;
    const Node &site = circuit_.nodes[fault.node];
    if (site.output >= 0) nets.push_back(site.output);
    for (int input : site.inputs) inputs.push_back(input);
    if (site.kind == Kind::Flop) inputs.push_back(site.output);
    while (!nets.empty()) {
      int net = nets.back();
      nets.pop_back();
      if (cone[net]) continue;
      cone[net] = 1;
      for (const auto &load : circuit_.loads[net]) {
        const Node &item = circuit_.nodes[load.first];
        for (int input : item.inputs) inputs.push_back(input);
        if (item.kind == Kind::Flop) inputs.push_back(item.output);
        if (item.kind == Kind::Gate || item.kind == Kind::ClockGate) nets.push_back(item.output);
      }
    }
    std::vector<int> sources;
    while (!inputs.empty()) {
      int net = inputs.back();
      inputs.pop_back();
      if (support[net]) continue;
      support[net] = 1;
      int driver = circuit_.driver[net];
      if (driver >= 0 && (circuit_.nodes[driver].kind == Kind::Gate || circuit_.nodes[driver].kind == Kind::ClockGate)) {
        for (int input : circuit_.nodes[driver].inputs) inputs.push_back(input);
        continue;
      }
      if (driver < 0) {
        Role role = circuit_.inputs[circuit_.input_port_of_net[net]].role;
        if (role == Role::Free || (mode == Search::Relaxed && role != Role::Clock)) sources.push_back(net);
      } else if (circuit_.nodes[driver].kind == Kind::Flop || (open && circuit_.nodes[driver].kind == Kind::MacroOut)) {
        sources.push_back(net);
      }
    }
    std::sort(sources.begin(), sources.end());
    if (sources.size() > 22) {
      fail(circuit_.fault_label(fault) + ": " + std::to_string(sources.size()) + " sources, too many to enumerate");
      return true;
    }

    std::vector<Trit> port_values(circuit_.inputs.size());
    for (size_t port = 0; port < circuit_.inputs.size(); ++port)
      port_values[port] = port_value(circuit_.inputs[port].role, Cycle::Capture, 0, 0);
    std::vector<Trit> state(circuit_.flops.size(), 0);
    std::map<int, Trit> macro_outputs;
    for (size_t node = 0; node < circuit_.nodes.size(); ++node)
      if (open && circuit_.nodes[node].kind == Kind::MacroOut) macro_outputs[static_cast<int>(node)] = 0;
    Machine good(circuit_), bad(circuit_, &fault);
    for (uint32_t combination = 0; combination < (1u << sources.size()); ++combination) {
      for (size_t bit = 0; bit < sources.size(); ++bit) {
        Trit value = (combination >> bit) & 1;
        int net = sources[bit];
        int driver = circuit_.driver[net];
        if (driver < 0)
          port_values[circuit_.input_port_of_net[net]] = value;
        else if (circuit_.nodes[driver].kind == Kind::Flop)
          state[std::find(circuit_.flops.begin(), circuit_.flops.end(), driver) - circuit_.flops.begin()] = value;
        else
          macro_outputs[driver] = value;
      }
      good.settle(port_values, state, macro_outputs);
      bad.settle(port_values, state, macro_outputs);
      auto differ = [](Trit a, Trit b) { return a != X && b != X && a != b; };
      for (int port : network_.strobed_outputs)
        if (differ(good.nets[circuit_.outputs[port].net], bad.nets[circuit_.outputs[port].net])) return true;
      for (size_t flop = 0; flop < circuit_.flops.size(); ++flop) {
        int node = circuit_.flops[flop];
        if (circuit_.chain_of_flop[node] >= 0 && differ(good.next(node, state[flop]), bad.next(node, state[flop])))
          return true;
      }
      if (open)
        for (size_t node = 0; node < circuit_.nodes.size(); ++node)
          if (circuit_.nodes[node].kind == Kind::MacroIn &&
              differ(good.pin(static_cast<int>(node), 0), bad.pin(static_cast<int>(node), 0)))
            return true;
    }
    return false;
  }

  std::vector<Applied> read_applied(const std::string &text) {
    std::vector<Applied> applied;
    std::istringstream lines(text);
    std::string line;
    output_names_.clear();
    while (std::getline(lines, line)) {
      std::istringstream fields(line);
      std::string key;
      fields >> key;
      if (key == "outputs") {
        std::string name;
        while (fields >> name) output_names_.push_back(name);
      } else if (key == "pattern") {
        int index;
        std::string kind;
        fields >> index >> kind;
        if (kind != "capture" && kind != "reset" && kind != "chain" && kind != "transition") fail("pattern kind " + kind);
        applied.push_back({});
        applied.back().reset = kind == "reset";
        applied.back().chain = kind == "chain";
        applied.back().transition = kind == "transition";
      } else if (key == "in" && !applied.empty()) {
        fields >> applied.back().in;
      } else if (key == "out" && !applied.empty()) {
        fields >> applied.back().out;
      } else if ((key == "load" || key == "unload") && !applied.empty()) {
        int chain;
        std::string bits;
        fields >> chain >> bits;
        (key == "load" ? applied.back().load : applied.back().unload)[chain] = bits;
      }
    }
    return applied;
  }

  // The tester's procedure, cycle by cycle: start, loads overlapping unloads, and a capture or
  // reset cycle after each load but the chain test's. Returns the patterns that show a known
  // difference.
  std::vector<int> bench(const std::vector<Applied> &applied, const std::vector<std::string> &output_names,
                         const Fault *fault, int frozen, Trit start) {
    const int length = shift_length(circuit_);
    Machine machine(circuit_, fault);
    std::vector<Trit> state(circuit_.flops.size(), X);
    if (frozen >= 0) state[frozen] = start;
    auto clock = [&]() {
      std::vector<Trit> next(state.size());
      for (size_t flop = 0; flop < state.size(); ++flop) next[flop] = machine.next(circuit_.flops[flop], state[flop]);
      state = next;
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
          if (index < applied.size() && cycle >= pad) scan[chain] = applied[index].load.at(chain).at(cycle - pad) - '0';
        }
        machine.settle(ports(Cycle::Shift, nullptr, scan), state);
        if (index > 0)
          for (size_t chain = 0; chain < scan.size(); ++chain)
            if (cycle < circuit_.chains[chain].length)
              seen(machine.nets[circuit_.outputs[network_.scan_out_port[chain]].net],
                   applied[index - 1].unload.at(static_cast<int>(chain)).at(cycle), static_cast<int>(index) - 1);
        clock();
      }
      if (index == applied.size()) break;
      if (applied[index].chain) continue;
      Pattern inputs = empty_pattern(network_);
      for (size_t input = 0; input < applied[index].in.size(); ++input)
        inputs.set_input(static_cast<int>(input), applied[index].in[input] - '0');
      if (applied[index].transition) {
        machine.settle(ports(Cycle::Capture, &inputs, {}), state);
        clock();
        machine.settle(ports(Cycle::Capture, &inputs, {}), state);
        clock();
        continue;
      }
      machine.settle(ports(applied[index].reset ? Cycle::Reset : Cycle::Capture, &inputs, {}), state);
      if (!applied[index].reset)
        for (size_t output = 0; output < output_names.size(); ++output)
          for (const Port &port : circuit_.outputs)
            if (port.name == output_names[output])
              seen(machine.nets[port.net], applied[index].out[output], static_cast<int>(index));
      clock();
    }
    return found;
  }

  // Patterns that detect the fault whatever the flops start at: with a frozen flop, those that
  // do so from both of its start values.
  std::vector<int> detecting(const std::vector<Applied> &applied, const std::vector<std::string> &output_names,
                             const Fault &fault) {
    int flop = frozen_flop(fault);
    std::vector<int> found = bench(applied, output_names, &fault, flop, 0);
    if (flop < 0) return found;
    std::vector<int> other = bench(applied, output_names, &fault, flop, 1), both;
    std::set_intersection(found.begin(), found.end(), other.begin(), other.end(), std::back_inserter(both));
    return both;
  }

  // Of the chain flops whose clock the fault holds at 0 in every kind of cycle, the one with
  // the fewest flops between it and scan_out (the lower flop index on a tie), else -1.
  int frozen_flop(const Fault &fault) const {
    std::vector<char> seen(circuit_.net_names.size(), 0);
    std::vector<int> nets;
    std::vector<std::pair<int, int>> pins;
    if (fault.pin < 0)
      nets.push_back(circuit_.nodes[fault.node].output);
    else
      pins.push_back({fault.node, fault.pin});
    std::vector<int> clocked;
    while (!nets.empty() || !pins.empty()) {
      if (!nets.empty()) {
        int net = nets.back();
        nets.pop_back();
        if (seen[net]) continue;
        seen[net] = 1;
        for (const auto &load : circuit_.loads[net]) pins.push_back(load);
        continue;
      }
      auto [node, pin] = pins.back();
      pins.pop_back();
      const Node &item = circuit_.nodes[node];
      if (item.kind == Kind::Gate || item.kind == Kind::ClockGate)
        nets.push_back(item.output);
      else if (item.kind == Kind::Flop && pin == FlopClk && circuit_.chain_of_flop[node] >= 0)
        clocked.push_back(node);
    }
    int best = -1, best_distance = 0;
    for (int flop = 0; flop < static_cast<int>(circuit_.flops.size()); ++flop) {
      int node = circuit_.flops[flop];
      if (std::find(clocked.begin(), clocked.end(), node) == clocked.end()) continue;
      bool stopped = true;
      for (Cycle cycle : {Cycle::Start, Cycle::Shift, Cycle::Capture, Cycle::Reset}) {
        std::vector<Trit> values(circuit_.inputs.size());
        for (size_t port = 0; port < circuit_.inputs.size(); ++port)
          values[port] = port_value(circuit_.inputs[port].role, cycle, X, X);
        Machine machine(circuit_, &fault);
        machine.settle(values, std::vector<Trit>(circuit_.flops.size(), X));
        stopped = stopped && machine.pin(node, FlopClk) == 0;
      }
      int distance = circuit_.chains[circuit_.chain_of_flop[node]].length - 1 - circuit_.position_of_flop[node];
      if (stopped && (best < 0 || distance < best_distance)) {
        best = flop;
        best_distance = distance;
      }
    }
    return best;
  }

  const Network &network_;
  const Circuit &circuit_;
  uint64_t seed_;
  int threads_;
  int failures_ = 0;
  std::vector<std::string> output_names_;
};

}  // namespace

int self_check(const Network &network, uint64_t seed, int threads) {
  Checker checker(network, seed, threads);
  return checker.run();
}

int check_classes(const Network &network, const std::string &faults, const std::string &patterns,
                  const std::string &transition_faults) {
  Checker checker(network, 1, 1);
  return checker.check_files(faults, patterns, transition_faults);
}

}  // namespace atpg
