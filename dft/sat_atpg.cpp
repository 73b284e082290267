#include "sat_atpg.hpp"

#include <algorithm>
#include <array>
#include <climits>
#include <functional>
#include <queue>
#include <stdexcept>
#include <string>
#include <unordered_map>

#include <cadical.hpp>

namespace atpg {

namespace {

// net values, with kVariable used by the constant analysis only
constexpr int8_t kZero = 0;
constexpr int8_t kOne = 1;
constexpr int8_t kUnknown = 2;  // X
constexpr int8_t kVariable = 3;

// Literal 1 is the constant true. Clauses are simplified against it, so the solver sees it only
// for an empty clause, and its value is never read from the solver.
constexpr int kTrue = 1;
constexpr int kFalse = -1;

// A signal in the CNF: hi is true iff the value is 1, lo iff it is 0, neither for X.
// Two-valued signals have lo == -hi.
struct Signal {
  int hi;
  int lo;
  bool operator==(const Signal &other) const { return hi == other.hi && lo == other.lo; }
  bool operator!=(const Signal &other) const { return !(*this == other); }
  bool binary() const { return lo == -hi; }
};

Signal constant_signal(int8_t value) {
  if (value == kZero) return {kFalse, kTrue};
  if (value == kOne) return {kTrue, kFalse};
  return {kFalse, kFalse};
}

// Kleene operators on 0, 1, X
int8_t kleene_and(int8_t a, int8_t b) {
  if (a == kZero || b == kZero) return kZero;
  if (a == kOne && b == kOne) return kOne;
  return kUnknown;
}
int8_t kleene_or(int8_t a, int8_t b) {
  if (a == kOne || b == kOne) return kOne;
  if (a == kZero && b == kZero) return kZero;
  return kUnknown;
}
int8_t kleene_xor(int8_t a, int8_t b) {
  if (a == kUnknown || b == kUnknown) return kUnknown;
  return static_cast<int8_t>(a ^ b);
}
int8_t kleene_not(int8_t a) { return a == kUnknown ? kUnknown : static_cast<int8_t>(1 - a); }

// select ? b : a, with a and b merged for an unknown select
int8_t kleene_select(int8_t select, int8_t a, int8_t b) {
  if (select == kOne) return b;
  if (select == kZero) return a;
  return a == b ? a : kUnknown;
}

// constant analysis: Kleene, plus kVariable for a value that depends on a test variable
int8_t abstract_and(int8_t a, int8_t b) {
  if (a == kZero || b == kZero) return kZero;
  if (a == kOne) return b;
  if (b == kOne) return a;
  if (a == kUnknown && b == kUnknown) return kUnknown;
  return kVariable;
}
int8_t abstract_not(int8_t a) { return a <= kOne ? static_cast<int8_t>(1 - a) : a; }
int8_t abstract_or(int8_t a, int8_t b) { return abstract_not(abstract_and(abstract_not(a), abstract_not(b))); }
int8_t abstract_xor(int8_t a, int8_t b) {
  if (a == kUnknown || b == kUnknown) return kUnknown;
  if (a == kVariable || b == kVariable) return kVariable;
  return static_cast<int8_t>(a ^ b);
}

// Flop next state pins, with Q appended as input 5.
constexpr int kFlopQ = 5;

struct Function {
  int inputs = 0;
  std::vector<Instruction> program;      // empty for the flop next state
  std::vector<std::array<int, 2>> operands;
  uint64_t table = 0;                     // two-valued truth table, inputs <= 6
};

int8_t flop_next(const int8_t *pins) {
  int8_t captured = kleene_select(pins[FlopSce], pins[FlopD], pins[FlopScd]);
  int8_t rest = kleene_select(pins[FlopClk], pins[kFlopQ], captured);
  return kleene_select(pins[FlopResetB], kZero, rest);
}

// Kleene values of every instruction of a program
void run_program(const Function &function, const int8_t *pins, std::vector<int8_t> &values) {
  values.resize(function.program.size());
  for (size_t index = 0; index < function.program.size(); ++index) {
    const Instruction &instruction = function.program[index];
    const auto &operand = function.operands[index];
    int8_t result = kUnknown;
    switch (instruction.op) {
      case Op::Input: result = pins[instruction.input]; break;
      case Op::Zero: result = kZero; break;
      case Op::One: result = kOne; break;
      case Op::Not: result = kleene_not(values[operand[0]]); break;
      case Op::And: result = kleene_and(values[operand[0]], values[operand[1]]); break;
      case Op::Or: result = kleene_or(values[operand[0]], values[operand[1]]); break;
      case Op::Xor: result = kleene_xor(values[operand[0]], values[operand[1]]); break;
    }
    values[index] = result;
  }
}

int8_t evaluate(const Function &function, const int8_t *pins, std::vector<int8_t> &scratch) {
  if (function.program.empty()) return flop_next(pins);
  run_program(function, pins, scratch);
  return scratch.back();
}

Function make_function(int inputs, const std::vector<Instruction> &program) {
  Function function;
  function.inputs = inputs;
  function.program = program;
  std::vector<int> stack;
  for (size_t index = 0; index < program.size(); ++index) {
    std::array<int, 2> operand = {-1, -1};
    if (program[index].op == Op::Not) {
      operand[0] = stack.back();
      stack.pop_back();
    } else if (program[index].op == Op::And || program[index].op == Op::Or ||
               program[index].op == Op::Xor) {
      operand[1] = stack.back();
      stack.pop_back();
      operand[0] = stack.back();
      stack.pop_back();
    }
    function.operands.push_back(operand);
    stack.push_back(static_cast<int>(index));
  }
  return function;
}

void fill_table(Function &function) {
  if (function.inputs > 6) return;
  std::vector<int8_t> scratch;
  int8_t pins[6];
  for (int minterm = 0; minterm < (1 << function.inputs); ++minterm) {
    for (int pin = 0; pin < function.inputs; ++pin) pins[pin] = static_cast<int8_t>((minterm >> pin) & 1);
    if (evaluate(function, pins, scratch) == kOne) function.table |= uint64_t(1) << minterm;
  }
}

// Cube over k variables: care mask and values, with the output it implies.
struct Implicant {
  uint32_t care;
  uint32_t values;
  bool output;
};

// Every prime implicant of the on-set and the off-set, so that unit propagation on the
// clauses derives the output whenever the known inputs determine it.
std::vector<Implicant> prime_implicants(int variables, uint64_t table) {
  std::vector<Implicant> primes;
  uint32_t all = (1u << variables) - 1;
  uint64_t full = variables == 6 ? ~uint64_t(0) : (uint64_t(1) << (1 << variables)) - 1;
  for (int output = 0; output < 2; ++output) {
    uint64_t set = output ? table : (~table & full);
    auto implicant = [&](uint32_t care, uint32_t values) {
      for (uint32_t minterm = 0; minterm <= all; ++minterm)
        if ((minterm & care) == values && !((set >> minterm) & 1)) return false;
      return true;
    };
    for (uint32_t care = 0; care <= all; ++care) {
      for (uint32_t values = care;; values = (values - 1) & care) {
        if (implicant(care, values)) {
          bool prime = true;
          for (int bit = 0; bit < variables && prime; ++bit)
            if ((care >> bit) & 1) prime = !implicant(care & ~(1u << bit), values & ~(1u << bit));
          if (prime) primes.push_back({care, values, output == 1});
        }
        if (values == 0) break;
      }
    }
  }
  return primes;
}

}  // namespace

// nodes of the faulty copy by (level, node)
using LevelQueue =
    std::priority_queue<std::pair<int, int>, std::vector<std::pair<int, int>>, std::greater<std::pair<int, int>>>;

struct TestSearch::Impl {
  const Circuit &circuit;
  std::vector<Function> functions;   // cell types, then the clock gate, then the flop
  int clock_gate_function = 0;
  int flop_function = 0;
  std::vector<int> level;            // by node
  std::vector<int> output_begin;     // output ports by net, compressed
  std::vector<int> output_list;
  std::array<std::vector<int8_t>, 3> constant;  // by mode, by net
  std::array<std::unordered_map<uint64_t, std::vector<Implicant>>, 7> prime_cache;

  // per search
  Search mode = Search::Constrained;
  int mode_index = 0;
  int fault_index = -1;
  int fault_node = -1;
  int fault_pin = -1;
  int fault_value = 0;
  int site_net = -1;
  uint32_t epoch = 0;
  std::unique_ptr<CaDiCaL::Solver> solver;
  int next_variable = 2;
  std::vector<int> clause, implicant_literals;

  std::vector<uint32_t> good_epoch, faulty_epoch;
  std::vector<Signal> good_signal, faulty_signal;
  std::vector<int> difference;       // by net
  std::vector<uint32_t> queued_epoch, observed_epoch;   // by node
  std::vector<uint32_t> output_epoch;                   // by output port
  std::vector<int> observed_detect_node, observed_detect_output;
  std::vector<int> good_order, faulty_order, sources, faulty_nets;
  std::vector<int> build_stack;

  struct Observation {
    int kind;      // 0 output port, 1 flop, 2 macro pin
    int index;     // port or node
    Signal good, faulty;
    int detect;
  };
  std::vector<Observation> observations;

  std::vector<int8_t> scratch_values;
  // pin buffers, as wide as the widest cell and at least the flop's six
  std::vector<Signal> build_pins, run_pins;
  std::vector<int8_t> value_pins, verify_pins;

  explicit Impl(const Circuit &circuit_in);
  void levelize();
  void analyse_constants();

  int new_variable() { return next_variable++; }
  void add_clause(std::initializer_list<int> literals) { emit(literals.begin(), literals.size()); }
  void emit(const std::vector<int> &literals) { emit(literals.data(), literals.size()); }
  void emit(const int *literals, size_t count);
  int land(int a, int b);
  int lor(int a, int b) { return -land(-a, -b); }
  int lxor(int a, int b);
  Signal signal_and(Signal a, Signal b);
  Signal signal_or(Signal a, Signal b);
  Signal signal_xor(Signal a, Signal b);
  Signal signal_select(Signal select, Signal a, Signal b);
  Signal build(const Function &function, const Signal *pins);
  Signal build_binary(const Function &function, const Signal *pins);
  Signal build_dual(const Function &function, const Signal *pins);
  const std::vector<Implicant> &primes(int variables, uint64_t table);

  bool is_source(int net) const;
  int function_of(int node) const {
    const Node &target = circuit.nodes[node];
    return target.kind == Kind::Gate ? target.type : clock_gate_function;
  }
  Signal good(int net);
  Signal faulty(int net) const {
    return faulty_epoch[net] == epoch ? faulty_signal[net] : good_signal[net];
  }
  Signal faulty_pin(int node, int pin);
  void gather_pins(int node, bool faulty_side, Signal *pins);
  void observe(int kind, int index);
  void propagate(int net, LevelQueue &queue);

  Outcome run(int fault, Search search_mode, int64_t conflict_limit, Cube *cube, const std::vector<int8_t> *assumed);
  Outcome justify(const std::vector<std::pair<int, int>> &wanted, int64_t conflict_limit, Cube *cube);
  const std::vector<std::pair<int, int>> *required = nullptr;

  // cube
  bool literal_true(int literal) const {
    if (literal == kTrue || literal == kFalse) return literal == kTrue;
    return solver->val(literal) > 0;
  }
  int8_t value(Signal signal) const {
    if (literal_true(signal.hi)) return kOne;
    if (literal_true(signal.lo)) return kZero;
    return kUnknown;
  }
  void extract_cube(Cube *cube);
  bool verify(const std::vector<int8_t> &source_values, const Observation *observation);
  std::vector<uint32_t> justified_good, justified_faulty;
  std::vector<uint32_t> required_epoch;
  std::vector<int8_t> simulated_good, simulated_faulty;
};

TestSearch::Impl::Impl(const Circuit &circuit_in) : circuit(circuit_in) {
  for (const CellType &type : circuit.types) functions.push_back(make_function(type.pins.size(), type.program));
  clock_gate_function = static_cast<int>(functions.size());
  functions.push_back(make_function(3, {{Op::Input, GateClk}, {Op::Input, GateEnable},
                                        {Op::Input, GateSce}, {Op::Or, 0}, {Op::And, 0}}));
  flop_function = static_cast<int>(functions.size());
  Function flop;
  flop.inputs = 6;
  functions.push_back(flop);
  for (Function &function : functions) fill_table(function);

  size_t nets = circuit.net_names.size();
  size_t nodes = circuit.nodes.size();
  // strobed outputs: every output port but the chains' scan_out ports
  std::vector<char> strobed(circuit.outputs.size(), 1);
  for (const Chain &chain : circuit.chains)
    for (size_t port = 0; port < circuit.outputs.size(); ++port)
      if (circuit.outputs[port].name == chain.scan_out) strobed[port] = 0;
  output_begin.assign(nets + 1, 0);
  for (size_t port = 0; port < circuit.outputs.size(); ++port)
    if (strobed[port]) ++output_begin[circuit.outputs[port].net + 1];
  for (size_t net = 0; net < nets; ++net) output_begin[net + 1] += output_begin[net];
  output_list.resize(output_begin[nets]);
  {
    std::vector<int> fill(output_begin.begin(), output_begin.end() - 1);
    for (size_t port = 0; port < circuit.outputs.size(); ++port)
      if (strobed[port]) output_list[fill[circuit.outputs[port].net]++] = static_cast<int>(port);
  }

  levelize();
  analyse_constants();

  size_t width = kFlopQ + 1;
  for (const Function &function : functions) width = std::max<size_t>(width, function.inputs);
  build_pins.resize(width);
  run_pins.resize(width);
  value_pins.resize(width);
  verify_pins.resize(width);

  good_epoch.assign(nets, 0);
  faulty_epoch.assign(nets, 0);
  good_signal.assign(nets, {0, 0});
  faulty_signal.assign(nets, {0, 0});
  difference.assign(nets, 0);
  justified_good.assign(nets, 0);
  justified_faulty.assign(nets, 0);
  required_epoch.assign(nets, 0);
  simulated_good.assign(nets, kUnknown);
  simulated_faulty.assign(nets, kUnknown);
  queued_epoch.assign(nodes, 0);
  observed_epoch.assign(nodes, 0);
  observed_detect_node.assign(nodes, 0);
  output_epoch.assign(circuit.outputs.size(), 0);
  observed_detect_output.assign(circuit.outputs.size(), 0);
}

void TestSearch::Impl::levelize() {
  size_t nodes = circuit.nodes.size();
  level.assign(nodes, 0);
  std::vector<int> pending(nodes, 0);
  std::vector<int> ready;
  auto combinational = [&](int node) {
    Kind kind = circuit.nodes[node].kind;
    return kind == Kind::Gate || kind == Kind::ClockGate;
  };
  for (size_t node = 0; node < nodes; ++node) {
    if (!combinational(node)) continue;
    for (int net : circuit.nodes[node].inputs) {
      int driver = circuit.driver[net];
      if (driver >= 0 && combinational(driver)) ++pending[node];
    }
    if (pending[node] == 0) ready.push_back(static_cast<int>(node));
  }
  size_t done = 0;
  while (!ready.empty()) {
    int node = ready.back();
    ready.pop_back();
    ++done;
    for (const auto &load : circuit.loads[circuit.nodes[node].output]) {
      if (!combinational(load.first)) continue;
      level[load.first] = std::max(level[load.first], level[node] + 1);
      if (--pending[load.first] == 0) ready.push_back(load.first);
    }
  }
  size_t total = 0;
  for (size_t node = 0; node < nodes; ++node) total += combinational(node);
  if (done != total) throw std::runtime_error("test search: combinational loop in the model");
}

void TestSearch::Impl::analyse_constants() {
  std::vector<int> order;
  for (size_t node = 0; node < circuit.nodes.size(); ++node) {
    Kind kind = circuit.nodes[node].kind;
    if (kind == Kind::Gate || kind == Kind::ClockGate) order.push_back(static_cast<int>(node));
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });

  for (int index = 0; index < 3; ++index) {
    Search search = static_cast<Search>(index);
    std::vector<int8_t> &value = constant[index];
    value.assign(circuit.net_names.size(), kVariable);
    for (const Port &port : circuit.inputs) {
      int8_t held = kVariable;
      switch (port.role) {
        case Role::Free: held = kVariable; break;
        case Role::Clock: held = kOne; break;
        case Role::ScanEnable:
        case Role::ScanIn:
        case Role::Hold0: held = search == Search::Relaxed ? kVariable : kZero; break;
        case Role::Hold1:
        case Role::Reset: held = search == Search::Relaxed ? kVariable : kOne; break;
      }
      value[port.net] = held;
    }
    for (const Node &node : circuit.nodes) {
      if (node.kind == Kind::Const) value[node.output] = static_cast<int8_t>(node.value);
      if (node.kind == Kind::MacroOut) value[node.output] = search == Search::Constrained ? kUnknown : kVariable;
    }
    std::vector<int8_t> stack;
    for (int node_index : order) {
      const Node &node = circuit.nodes[node_index];
      const Function &function = functions[function_of(node_index)];
      stack.clear();
      for (const Instruction &instruction : function.program) {
        int8_t result = kVariable;
        switch (instruction.op) {
          case Op::Input: stack.push_back(value[node.inputs[instruction.input]]); continue;
          case Op::Zero: stack.push_back(kZero); continue;
          case Op::One: stack.push_back(kOne); continue;
          case Op::Not: stack.back() = abstract_not(stack.back()); continue;
          default: break;
        }
        int8_t right = stack.back();
        stack.pop_back();
        int8_t left = stack.back();
        if (instruction.op == Op::And) result = abstract_and(left, right);
        else if (instruction.op == Op::Or) result = abstract_or(left, right);
        else result = abstract_xor(left, right);
        stack.back() = result;
      }
      value[node.output] = stack.back();
    }
  }
}

// clauses

void TestSearch::Impl::emit(const int *literals, size_t count) {
  clause.clear();
  for (size_t index = 0; index < count; ++index) {
    int literal = literals[index];
    if (literal == kTrue) return;
    if (literal == kFalse) continue;
    if (std::find(clause.begin(), clause.end(), -literal) != clause.end()) return;
    if (std::find(clause.begin(), clause.end(), literal) == clause.end()) clause.push_back(literal);
  }
  // an empty clause: pin variable 1 both ways
  if (clause.empty()) {
    solver->add(kTrue);
    solver->add(0);
    solver->add(kFalse);
    solver->add(0);
    return;
  }
  for (int literal : clause) solver->add(literal);
  solver->add(0);
}

int TestSearch::Impl::land(int a, int b) {
  if (a == kFalse || b == kFalse || a == -b) return kFalse;
  if (a == kTrue || a == b) return b;
  if (b == kTrue) return a;
  int out = new_variable();
  add_clause({-out, a});
  add_clause({-out, b});
  add_clause({out, -a, -b});
  return out;
}

int TestSearch::Impl::lxor(int a, int b) {
  if (a == kFalse) return b;
  if (b == kFalse) return a;
  if (a == kTrue) return -b;
  if (b == kTrue) return -a;
  if (a == b) return kFalse;
  if (a == -b) return kTrue;
  int out = new_variable();
  add_clause({-out, a, b});
  add_clause({-out, -a, -b});
  add_clause({out, -a, b});
  add_clause({out, a, -b});
  return out;
}

Signal TestSearch::Impl::signal_and(Signal a, Signal b) {
  if (a.binary() && b.binary()) {
    int hi = land(a.hi, b.hi);
    return {hi, -hi};
  }
  return {land(a.hi, b.hi), lor(a.lo, b.lo)};
}

Signal TestSearch::Impl::signal_or(Signal a, Signal b) {
  if (a.binary() && b.binary()) {
    int hi = lor(a.hi, b.hi);
    return {hi, -hi};
  }
  return {lor(a.hi, b.hi), land(a.lo, b.lo)};
}

Signal TestSearch::Impl::signal_xor(Signal a, Signal b) {
  if (a.binary() && b.binary()) {
    int hi = lxor(a.hi, b.hi);
    return {hi, -hi};
  }
  return {lor(land(a.hi, b.lo), land(a.lo, b.hi)), lor(land(a.hi, b.hi), land(a.lo, b.lo))};
}

// select ? b : a, merging a and b while the select is X
Signal TestSearch::Impl::signal_select(Signal select, Signal a, Signal b) {
  int hi = lor(lor(land(select.hi, b.hi), land(select.lo, a.hi)), land(a.hi, b.hi));
  int lo = lor(lor(land(select.hi, b.lo), land(select.lo, a.lo)), land(a.lo, b.lo));
  return {hi, lo};
}

const std::vector<Implicant> &TestSearch::Impl::primes(int variables, uint64_t table) {
  auto &cache = prime_cache[variables];
  auto found = cache.find(table);
  if (found != cache.end()) return found->second;
  return cache.emplace(table, prime_implicants(variables, table)).first->second;
}

Signal TestSearch::Impl::build(const Function &function, const Signal *pins) {
  bool binary = true;
  for (int pin = 0; pin < function.inputs; ++pin) binary = binary && pins[pin].binary();
  if (binary && function.inputs <= 6) return build_binary(function, pins);
  return build_dual(function, pins);
}

// Two-valued cell: fold constants and repeated literals through the truth table, then one
// variable with the prime implicant clauses.
Signal TestSearch::Impl::build_binary(const Function &function, const Signal *pins) {
  int variables[6];
  int count = 0;
  int position[6];
  bool negated[6];
  for (int pin = 0; pin < function.inputs; ++pin) {
    int literal = pins[pin].hi;
    position[pin] = -1;
    if (literal == kTrue || literal == kFalse) continue;
    int variable = std::abs(literal);
    negated[pin] = literal < 0;
    int slot = 0;
    while (slot < count && variables[slot] != variable) ++slot;
    if (slot == count) variables[count++] = variable;
    position[pin] = slot;
  }

  uint64_t table = 0;
  for (int minterm = 0; minterm < (1 << count); ++minterm) {
    int index = 0;
    for (int pin = 0; pin < function.inputs; ++pin) {
      int bit;
      if (position[pin] < 0) bit = pins[pin].hi == kTrue;
      else bit = ((minterm >> position[pin]) & 1) ^ negated[pin];
      index |= bit << pin;
    }
    if ((function.table >> index) & 1) table |= uint64_t(1) << minterm;
  }

  // drop variables the function does not depend on
  for (int slot = count - 1; slot >= 0; --slot) {
    bool depends = false;
    for (int minterm = 0; minterm < (1 << count) && !depends; ++minterm)
      if (!((minterm >> slot) & 1))
        depends = ((table >> minterm) & 1) != ((table >> (minterm | (1 << slot))) & 1);
    if (depends) continue;
    uint64_t reduced = 0;
    for (int minterm = 0; minterm < (1 << (count - 1)); ++minterm) {
      int low = minterm & ((1 << slot) - 1);
      int expanded = low | ((minterm >> slot) << (slot + 1));
      if ((table >> expanded) & 1) reduced |= uint64_t(1) << minterm;
    }
    table = reduced;
    for (int move = slot; move + 1 < count; ++move) variables[move] = variables[move + 1];
    --count;
  }

  if (count == 0) return constant_signal(table & 1 ? kOne : kZero);
  if (count == 1) {
    int literal = table == 2 ? variables[0] : -variables[0];
    return {literal, -literal};
  }
  int out = new_variable();
  for (const Implicant &implicant : primes(count, table)) {
    implicant_literals.clear();
    for (int slot = 0; slot < count; ++slot)
      if ((implicant.care >> slot) & 1)
        implicant_literals.push_back((implicant.values >> slot) & 1 ? -variables[slot] : variables[slot]);
    implicant_literals.push_back(implicant.output ? out : -out);
    emit(implicant_literals);
  }
  return {out, -out};
}

// Three-valued (or wider than six inputs): the program op by op, as the simulator evaluates it.
Signal TestSearch::Impl::build_dual(const Function &function, const Signal *pins) {
  if (function.program.empty()) {
    Signal captured = signal_select(pins[FlopSce], pins[FlopD], pins[FlopScd]);
    Signal rest = signal_select(pins[FlopClk], pins[kFlopQ], captured);
    return signal_select(pins[FlopResetB], constant_signal(kZero), rest);
  }
  std::vector<Signal> stack;
  for (const Instruction &instruction : function.program) {
    switch (instruction.op) {
      case Op::Input: stack.push_back(pins[instruction.input]); continue;
      case Op::Zero: stack.push_back(constant_signal(kZero)); continue;
      case Op::One: stack.push_back(constant_signal(kOne)); continue;
      case Op::Not: std::swap(stack.back().hi, stack.back().lo); continue;
      default: break;
    }
    Signal right = stack.back();
    stack.pop_back();
    Signal left = stack.back();
    if (instruction.op == Op::And) stack.back() = signal_and(left, right);
    else if (instruction.op == Op::Or) stack.back() = signal_or(left, right);
    else stack.back() = signal_xor(left, right);
  }
  return stack.back();
}

// good machine

bool TestSearch::Impl::is_source(int net) const {
  int driver = circuit.driver[net];
  if (driver < 0) return true;
  const Node &node = circuit.nodes[driver];
  return node.kind == Kind::Flop || node.kind == Kind::MacroOut || node.kind == Kind::Const ||
         (node.kind == Kind::Gate && node.inputs.empty());
}

Signal TestSearch::Impl::good(int root) {
  if (good_epoch[root] == epoch) return good_signal[root];
  build_stack.clear();
  build_stack.push_back(root);
  Signal *pins = build_pins.data();
  while (!build_stack.empty()) {
    int net = build_stack.back();
    if (good_epoch[net] == epoch) {
      build_stack.pop_back();
      continue;
    }
    int8_t fixed = constant[mode_index][net];
    if (fixed != kVariable) {
      good_signal[net] = constant_signal(fixed);
    } else if (is_source(net)) {
      int variable = new_variable();
      good_signal[net] = {variable, -variable};
      sources.push_back(net);
    } else {
      int node = circuit.driver[net];
      const std::vector<int> &inputs = circuit.nodes[node].inputs;
      bool ready = true;
      for (int input : inputs)
        if (good_epoch[input] != epoch) {
          build_stack.push_back(input);
          ready = false;
        }
      if (!ready) continue;
      for (size_t pin = 0; pin < inputs.size(); ++pin) pins[pin] = good_signal[inputs[pin]];
      good_signal[net] = build(functions[function_of(node)], pins);
      good_order.push_back(node);
    }
    good_epoch[net] = epoch;
    build_stack.pop_back();
  }
  return good_signal[root];
}

// faulty machine

Signal TestSearch::Impl::faulty_pin(int node, int pin) {
  if (node == fault_node && pin == fault_pin) return constant_signal(static_cast<int8_t>(fault_value));
  int net = circuit.nodes[node].inputs[pin];
  good(net);
  return faulty(net);
}

void TestSearch::Impl::gather_pins(int node, bool faulty_side, Signal *pins) {
  const Node &target = circuit.nodes[node];
  for (size_t pin = 0; pin < target.inputs.size(); ++pin)
    pins[pin] = faulty_side ? faulty_pin(node, static_cast<int>(pin)) : good(target.inputs[pin]);
  // The hold path reads the loaded state, which a fault on the Q net does not change.
  if (target.kind == Kind::Flop) pins[kFlopQ] = good(target.output);
}

void TestSearch::Impl::observe(int kind, int index) {
  if (kind == 0) {
    if (output_epoch[index] == epoch) return;
    output_epoch[index] = epoch;
    observed_detect_output[index] = 0;
  } else {
    if (observed_epoch[index] == epoch) return;
    observed_epoch[index] = epoch;
    observed_detect_node[index] = 0;
  }
  observations.push_back({kind, index, {0, 0}, {0, 0}, 0});
}

void TestSearch::Impl::propagate(int net, LevelQueue &queue) {
  for (const auto &load : circuit.loads[net]) {
    int node = load.first;
    Kind kind = circuit.nodes[node].kind;
    if (kind == Kind::Gate || kind == Kind::ClockGate) {
      if (queued_epoch[node] != epoch) {
        queued_epoch[node] = epoch;
        queue.push({level[node], node});
      }
    } else if (kind == Kind::Flop) {
      if (circuit.chain_of_flop[node] >= 0) observe(1, node);
    } else if (kind == Kind::MacroIn && mode != Search::Constrained) {
      observe(2, node);
    }
  }
  for (int at = output_begin[net]; at < output_begin[net + 1]; ++at) observe(0, output_list[at]);
}

Outcome TestSearch::Impl::run(int fault_index_in, Search search_mode, int64_t conflict_limit, Cube *cube,
                              const std::vector<int8_t> *assumed) {
  const Fault &fault = circuit.faults.at(fault_index_in);
  mode = search_mode;
  mode_index = static_cast<int>(search_mode);
  fault_index = fault_index_in;
  fault_node = fault.node;
  fault_pin = fault.pin;
  fault_value = fault.value;
  site_net = -1;
  ++epoch;
  solver.reset(new CaDiCaL::Solver);
  solver->set("quiet", 1);
  next_variable = 2;
  good_order.clear();
  faulty_order.clear();
  sources.clear();
  faulty_nets.clear();
  observations.clear();

  const Node &node = circuit.nodes[fault_node];
  LevelQueue queue;
  if (fault_pin < 0) {
    site_net = node.output;
    Signal forced = constant_signal(static_cast<int8_t>(fault_value));
    if (good(site_net) == forced) return Outcome::Untestable;
    faulty_epoch[site_net] = epoch;
    faulty_signal[site_net] = forced;
    faulty_nets.push_back(site_net);
    propagate(site_net, queue);
  } else if (node.kind == Kind::Gate || node.kind == Kind::ClockGate) {
    site_net = node.output;
    queued_epoch[fault_node] = epoch;
    queue.push({level[fault_node], fault_node});
  } else if (node.kind == Kind::Flop) {
    if (circuit.chain_of_flop[fault_node] < 0) return Outcome::Untestable;
    observe(1, fault_node);
  } else if (node.kind == Kind::MacroIn) {
    if (mode == Search::Constrained) return Outcome::Untestable;
    observe(2, fault_node);
  }

  // faulty copy, level by level, only where it differs from the good one
  Signal *pins = run_pins.data();
  while (!queue.empty()) {
    int current = queue.top().second;
    queue.pop();
    gather_pins(current, true, pins);
    Signal result = build(functions[function_of(current)], pins);
    int net = circuit.nodes[current].output;
    if (result == good(net)) continue;
    faulty_epoch[net] = epoch;
    faulty_signal[net] = result;
    faulty_nets.push_back(net);
    faulty_order.push_back(current);
    propagate(net, queue);
  }
  if (site_net >= 0 && faulty_epoch[site_net] != epoch) return Outcome::Untestable;

  // observation points
  std::vector<int> any_detect;
  for (Observation &observation : observations) {
    if (observation.kind == 0) {
      int net = circuit.outputs[observation.index].net;
      observation.good = good(net);
      observation.faulty = faulty(net);
    } else if (observation.kind == 1) {
      gather_pins(observation.index, false, pins);
      observation.good = build(functions[flop_function], pins);
      gather_pins(observation.index, true, pins);
      observation.faulty = build(functions[flop_function], pins);
    } else {
      observation.good = good(circuit.nodes[observation.index].inputs[0]);
      observation.faulty = faulty_pin(observation.index, 0);
    }
    if (observation.good == observation.faulty) continue;
    int detect = new_variable();
    observation.detect = detect;
    const Signal &g = observation.good;
    const Signal &f = observation.faulty;
    add_clause({-detect, g.hi, g.lo});
    add_clause({-detect, f.hi, f.lo});
    add_clause({-detect, g.hi, f.hi});
    add_clause({-detect, g.lo, f.lo});
    any_detect.push_back(detect);
    if (observation.kind == 0) observed_detect_output[observation.index] = detect;
    else observed_detect_node[observation.index] = detect;
  }
  if (any_detect.empty()) return Outcome::Untestable;
  emit(any_detect);

  // difference chain: a difference on a net must reach an observation point through its loads
  for (int net : faulty_nets) difference[net] = new_variable();
  std::vector<int> onward;
  for (int net : faulty_nets) {
    int literal = difference[net];
    Signal g = good_signal[net];
    Signal f = faulty_signal[net];
    if (g.binary() && f.binary()) {
      add_clause({-literal, g.hi, f.hi});
      add_clause({-literal, -g.hi, -f.hi});
    }
    onward.assign(1, -literal);
    auto detect_of_node = [&](int target) {
      if (observed_epoch[target] == epoch && observed_detect_node[target]) onward.push_back(observed_detect_node[target]);
    };
    for (const auto &load : circuit.loads[net]) {
      const Node &reader = circuit.nodes[load.first];
      if (reader.kind == Kind::Gate || reader.kind == Kind::ClockGate) {
        if (faulty_epoch[reader.output] == epoch) onward.push_back(difference[reader.output]);
      } else if (reader.kind == Kind::Flop || (reader.kind == Kind::MacroIn && mode != Search::Constrained)) {
        detect_of_node(load.first);
      }
    }
    for (int at = output_begin[net]; at < output_begin[net + 1]; ++at) {
      int port = output_list[at];
      if (output_epoch[port] == epoch && observed_detect_output[port]) onward.push_back(observed_detect_output[port]);
    }
    emit(onward);
  }
  if (site_net >= 0) add_clause({difference[site_net]});
  if (required)
    for (const auto &item : *required) {
      Signal signal = good(item.first);
      add_clause({item.second ? signal.hi : signal.lo});
    }

  if (next_variable > 2) solver->reserve(next_variable - 1);
  if (assumed)
    for (int net : sources) {
      int8_t value = (*assumed)[net];
      const Signal &signal = good_signal[net];
      if (value >= 0 && signal.hi != kTrue && signal.hi != kFalse) solver->assume(value ? signal.hi : signal.lo);
    }
  if (conflict_limit >= 0)
    solver->limit("conflicts", static_cast<int>(std::min<int64_t>(conflict_limit, INT_MAX)));
  int status = solver->solve();
  if (status == 20) return Outcome::Untestable;
  if (status != 10) return Outcome::Aborted;
  if (cube) extract_cube(cube);
  return Outcome::Test;
}

// Cube: justify the first detecting observation point back to the sources, then check it by
// three-valued simulation of the encoded cone with every other test variable at X.
void TestSearch::Impl::extract_cube(Cube *cube) {
  cube->inputs.clear();
  cube->state.clear();

  const Observation *chosen = nullptr;
  for (const Observation &observation : observations) {
    if (!observation.detect || !literal_true(observation.detect)) continue;
    chosen = &observation;
    break;
  }
  if (!chosen && fault_index >= 0) throw std::logic_error("test search: satisfied without a detecting observation point");

  auto value_good = [&](int net) { return value(good_signal[net]); };
  auto value_faulty = [&](int net) { return value(faulty(net)); };
  auto pin_value = [&](int node, int pin, bool faulty_side) -> int8_t {
    if (faulty_side && node == fault_node && pin == fault_pin) return static_cast<int8_t>(fault_value);
    int net = circuit.nodes[node].inputs[pin];
    return faulty_side ? value_faulty(net) : value_good(net);
  };

  std::vector<std::pair<int, bool>> work;
  auto require = [&](int net, bool faulty_side) {
    if (faulty_side && faulty_epoch[net] != epoch) faulty_side = false;
    std::vector<uint32_t> &seen = faulty_side ? justified_faulty : justified_good;
    if (seen[net] == epoch) return;
    seen[net] = epoch;
    work.push_back({net, faulty_side});
  };
  auto require_pin = [&](int node, int pin, bool faulty_side) {
    if (faulty_side && node == fault_node && pin == fault_pin) return;
    require(circuit.nodes[node].inputs[pin], faulty_side);
  };

  if (required)
    for (const auto &item : *required) require(item.first, false);

  // observation point
  bool sides[2] = {false, true};
  for (bool faulty_side : sides) {
    if (!chosen) break;
    if (chosen->kind == 0) {
      require(circuit.outputs[chosen->index].net, faulty_side);
    } else if (chosen->kind == 2) {
      require_pin(chosen->index, 0, faulty_side);
    } else {
      int flop = chosen->index;
      int8_t reset = pin_value(flop, FlopResetB, faulty_side);
      if (reset == kZero) {
        require_pin(flop, FlopResetB, faulty_side);
        continue;
      }
      if (reset == kOne) require_pin(flop, FlopResetB, faulty_side);
      int8_t clock = pin_value(flop, FlopClk, faulty_side);
      if (clock != kUnknown) require_pin(flop, FlopClk, faulty_side);
      if (clock != kOne) require(circuit.nodes[flop].output, false);
      if (clock == kZero) continue;
      int8_t select = pin_value(flop, FlopSce, faulty_side);
      if (select != kUnknown) require_pin(flop, FlopSce, faulty_side);
      if (select != kOne) require_pin(flop, FlopD, faulty_side);
      if (select != kZero) require_pin(flop, FlopScd, faulty_side);
    }
  }

  // back through the cells, one controlling input where that suffices
  int8_t *input_values = value_pins.data();
  std::vector<int> operand_stack;
  while (!work.empty()) {
    auto [net, faulty_side] = work.back();
    work.pop_back();
    // constants of the good machine; a faulty-side net here differs from the good one
    if (!faulty_side && constant[mode_index][net] != kVariable) continue;
    if (faulty_side && net == site_net && fault_pin < 0) continue;
    if (is_source(net)) {
      required_epoch[net] = epoch;
      continue;
    }
    int node = circuit.driver[net];
    const Function &function = functions[function_of(node)];
    for (int pin = 0; pin < function.inputs; ++pin) input_values[pin] = pin_value(node, pin, faulty_side);
    run_program(function, input_values, scratch_values);
    operand_stack.assign(1, static_cast<int>(function.program.size()) - 1);
    while (!operand_stack.empty()) {
      int at = operand_stack.back();
      operand_stack.pop_back();
      const Instruction &instruction = function.program[at];
      const auto &operand = function.operands[at];
      int8_t result = scratch_values[at];
      switch (instruction.op) {
        case Op::Input: require_pin(node, instruction.input, faulty_side); break;
        case Op::Zero:
        case Op::One: break;
        case Op::Not: operand_stack.push_back(operand[0]); break;
        case Op::Xor:
          operand_stack.push_back(operand[0]);
          operand_stack.push_back(operand[1]);
          break;
        case Op::And:
        case Op::Or: {
          int8_t controlling = instruction.op == Op::And ? kZero : kOne;
          if (result != controlling) {
            operand_stack.push_back(operand[0]);
            operand_stack.push_back(operand[1]);
            break;
          }
          // prefer an operand that is a constant net, then the first
          int pick = -1;
          for (int side = 0; side < 2 && pick < 0; ++side) {
            int candidate = operand[side];
            if (scratch_values[candidate] != controlling) continue;
            const Instruction &leaf = function.program[candidate];
            if (leaf.op == Op::Zero || leaf.op == Op::One) pick = candidate;
            if (leaf.op == Op::Input) {
              int input = circuit.nodes[node].inputs[leaf.input];
              bool forced = faulty_side && node == fault_node && leaf.input == fault_pin;
              bool fixed = constant[mode_index][input] != kVariable && !(faulty_side && faulty_epoch[input] == epoch);
              if (forced || fixed) pick = candidate;
            }
          }
          if (pick < 0) pick = scratch_values[operand[0]] == controlling ? operand[0] : operand[1];
          operand_stack.push_back(pick);
          break;
        }
      }
    }
  }

  std::vector<int8_t> source_values(sources.size(), kUnknown);
  for (size_t index = 0; index < sources.size(); ++index) {
    int net = sources[index];
    int driver = circuit.driver[net];
    bool test_variable = driver < 0 ? circuit.inputs[circuit.input_port_of_net[net]].role == Role::Free
                                    : circuit.nodes[driver].kind == Kind::Flop;
    if (!test_variable || required_epoch[net] == epoch) source_values[index] = value_good(net);
  }
  // Fall back on the whole SAT assignment; if even that fails to detect, the encoding is wrong.
  if (!verify(source_values, chosen)) {
    for (size_t index = 0; index < sources.size(); ++index) source_values[index] = value_good(sources[index]);
    if (!verify(source_values, chosen))
      throw std::logic_error("test search: the SAT model does not " +
                             (fault_index >= 0 ? "detect " + circuit.fault_label(circuit.faults[fault_index])
                                               : std::string("set the values asked for")));
  }

  for (size_t index = 0; index < sources.size(); ++index) {
    int net = sources[index];
    if (source_values[index] == kUnknown) continue;
    int driver = circuit.driver[net];
    if (driver < 0) {
      int port = circuit.input_port_of_net[net];
      if (circuit.inputs[port].role == Role::Free) cube->inputs.push_back({port, source_values[index]});
    } else if (circuit.nodes[driver].kind == Kind::Flop) {
      cube->state.push_back({driver, source_values[index]});
    }
  }
  std::sort(cube->inputs.begin(), cube->inputs.end());
  std::sort(cube->state.begin(), cube->state.end());
}

bool TestSearch::Impl::verify(const std::vector<int8_t> &source_values, const Observation *chosen) {
  auto read_good = [&](int net) {
    int8_t fixed = constant[mode_index][net];
    return fixed != kVariable ? fixed : simulated_good[net];
  };
  auto read_faulty = [&](int net) { return faulty_epoch[net] == epoch ? simulated_faulty[net] : read_good(net); };
  auto read_pin = [&](int node, int pin, bool faulty_side) -> int8_t {
    if (faulty_side && node == fault_node && pin == fault_pin) return static_cast<int8_t>(fault_value);
    int net = circuit.nodes[node].inputs[pin];
    return faulty_side ? read_faulty(net) : read_good(net);
  };

  for (size_t index = 0; index < sources.size(); ++index) simulated_good[sources[index]] = source_values[index];
  int8_t *pins = verify_pins.data();
  for (int node : good_order) {
    const Function &function = functions[function_of(node)];
    for (int pin = 0; pin < function.inputs; ++pin) pins[pin] = read_pin(node, pin, false);
    simulated_good[circuit.nodes[node].output] = evaluate(function, pins, scratch_values);
  }
  if (site_net >= 0 && fault_pin < 0) simulated_faulty[site_net] = static_cast<int8_t>(fault_value);
  for (int node : faulty_order) {
    const Function &function = functions[function_of(node)];
    for (int pin = 0; pin < function.inputs; ++pin) pins[pin] = read_pin(node, pin, true);
    simulated_faulty[circuit.nodes[node].output] = evaluate(function, pins, scratch_values);
  }

  if (required)
    for (const auto &item : *required)
      if (read_good(item.first) != item.second) return false;
  if (!chosen) return true;
  const Observation &observation = *chosen;
  int8_t good_value, faulty_value;
  if (observation.kind == 0) {
    int net = circuit.outputs[observation.index].net;
    good_value = read_good(net);
    faulty_value = read_faulty(net);
  } else if (observation.kind == 2) {
    good_value = read_pin(observation.index, 0, false);
    faulty_value = read_pin(observation.index, 0, true);
  } else {
    int flop = observation.index;
    int q = circuit.nodes[flop].output;
    for (int pin = 0; pin < 5; ++pin) pins[pin] = read_pin(flop, pin, false);
    pins[kFlopQ] = read_good(q);
    good_value = flop_next(pins);
    for (int pin = 0; pin < 5; ++pin) pins[pin] = read_pin(flop, pin, true);
    faulty_value = flop_next(pins);
  }
  return good_value != kUnknown && faulty_value != kUnknown && good_value != faulty_value;
}

Outcome TestSearch::Impl::justify(const std::vector<std::pair<int, int>> &wanted, int64_t conflict_limit,
                                  Cube *cube) {
  mode = Search::Constrained;
  mode_index = 0;
  fault_index = -1;
  fault_node = -1;
  fault_pin = -2;
  fault_value = 0;
  site_net = -1;
  ++epoch;
  solver.reset(new CaDiCaL::Solver);
  solver->set("quiet", 1);
  next_variable = 2;
  good_order.clear();
  faulty_order.clear();
  sources.clear();
  faulty_nets.clear();
  observations.clear();
  for (const auto &item : wanted) {
    Signal signal = good(item.first);
    add_clause({item.second ? signal.hi : signal.lo});
  }
  if (next_variable > 2) solver->reserve(next_variable - 1);
  if (conflict_limit >= 0)
    solver->limit("conflicts", static_cast<int>(std::min<int64_t>(conflict_limit, INT_MAX)));
  int status = solver->solve();
  if (status == 20) return Outcome::Untestable;
  if (status != 10) return Outcome::Aborted;
  if (cube) extract_cube(cube);
  return Outcome::Test;
}

Outcome TestSearch::search_with(int fault, const std::vector<std::pair<int, int>> &required, int64_t conflict_limit,
                                Cube *cube) {
  impl_->required = &required;
  Outcome outcome = Outcome::Aborted;
  try {
    outcome = fault < 0 ? impl_->justify(required, conflict_limit, cube)
                        : impl_->run(fault, Search::Constrained, conflict_limit, cube, nullptr);
  } catch (...) {
    impl_->required = nullptr;
    throw;
  }
  impl_->required = nullptr;
  return outcome;
}

TestSearch::TestSearch(const Circuit &circuit) : impl_(new Impl(circuit)) {}

TestSearch::~TestSearch() = default;

Outcome TestSearch::search(int fault, Search mode, int64_t conflict_limit, Cube *cube,
                           const std::vector<int8_t> *assumed) {
  return impl_->run(fault, mode, conflict_limit, cube, assumed);
}

}  // namespace atpg
