// Stuck-at test generation for a full-scan test model
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <numeric>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "circuit.hpp"
#include "parallel.hpp"
#include "patterns.hpp"
#include "sat_atpg.hpp"
#include "self_check.hpp"
#include "shift.hpp"
#include "simulate.hpp"
#include "transition.hpp"

namespace atpg {
namespace {

enum class Class {
  Undetected, Detected, PossiblyDetected, Unused, Tied, Blocked, Redundant, UntestableHeld, UntestableMacro,
  UntestableLoc, NotDetected, Aborted
};

const Class kClasses[] = {Class::Detected, Class::PossiblyDetected, Class::Unused, Class::Tied, Class::Blocked,
                          Class::Redundant, Class::UntestableHeld, Class::UntestableMacro, Class::NotDetected,
                          Class::Aborted};

const Class kTransitionClasses[] = {Class::Detected, Class::Unused, Class::Tied, Class::Blocked, Class::Redundant,
                                    Class::UntestableMacro, Class::UntestableLoc, Class::NotDetected, Class::Aborted};

const char *class_name(Class value) {
  switch (value) {
    case Class::Detected: return "detected";
    case Class::PossiblyDetected: return "possibly_detected";
    case Class::Unused: return "unused";
    case Class::Tied: return "tied";
    case Class::Blocked: return "blocked";
    case Class::Redundant: return "redundant";
    case Class::UntestableHeld: return "untestable_held";
    case Class::UntestableMacro: return "untestable_macro";
    case Class::UntestableLoc: return "untestable_loc";
    case Class::Aborted: return "aborted";
    case Class::Undetected:
    case Class::NotDetected: return "not_detected";
  }
  return "not_detected";
}

// undetectable in any mode, so out of the test coverage denominator
bool undetectable(Class value) {
  return value == Class::Unused || value == Class::Tied || value == Class::Blocked || value == Class::Redundant;
}

bool structural(Class value) { return value == Class::Unused || value == Class::Tied || value == Class::Blocked; }

// Tie cells alone fix these values: every input, flop and macro output is X.
std::vector<Value> tie_values(const Network &network) {
  const Circuit &circuit = network.circuit;
  std::vector<Value> nets(network.nets(), kUnknown);
  for (const Node &node : circuit.nodes)
    if (node.kind == Kind::Const) nets[node.output] = constant(node.value);
  for (int node : network.order) nets[network.output_net[node]] = evaluate_node(network, node, nets.data());
  return nets;
}

// Whether some values of the other inputs that the tie cells leave free let this pin change
// what the node passes on: its output, or a flop's next state with Q free. The free inputs
// are enumerated, one bit of the word for each combination.
bool pin_passes(const Network &network, const std::vector<Value> &ties, int node, int pin) {
  const Node &item = network.circuit.nodes[node];
  if (item.kind == Kind::MacroIn) return true;
  const int *inputs = network.inputs_of(node);
  const int count = network.input_count(node);
  Value values[16];
  int free = 0;
  for (int other = 0; other < count + (item.kind == Kind::Flop); ++other) {
    Value value = other < count ? ties[inputs[other]] : kUnknown;
    if (other != pin && known(value) != ~0ull) {
      if (free == 6) return true;
      uint64_t mask = 0;
      for (int bit = 0; bit < 64; ++bit)
        if ((bit >> free) & 1) mask |= 1ull << bit;
      value = {~mask, mask};
      ++free;
    }
    values[other] = value;
  }
  Value result[2];
  for (int forced = 0; forced < 2; ++forced) {
    values[pin] = constant(forced);
    result[forced] = item.kind == Kind::Flop ? next_state(values[FlopD], values[FlopScd], values[FlopSce],
                                                          values[FlopClk], values[FlopResetB], values[count])
                                             : evaluate_inputs(network, node, values);
  }
  return differs(result[0], result[1]) != 0;
}

// Classes that the structure and the tie cells decide, before any pattern: unused (no path to
// an output, a flop or a macro input), tied (the site holds the stuck value) and blocked
// (every path passes a pin that the tie cells block). Flops off the chains pass on to their
// Q. Blocked is only claimed where the site itself is X, so that the fault cannot change a
// value the tie cells fix further on.
std::vector<Class> structural_classes(const Network &network) {
  const Circuit &circuit = network.circuit;
  const std::vector<Value> ties = tie_values(network);
  auto passes_on = [&](int node) {
    Kind kind = circuit.nodes[node].kind;
    return kind == Kind::Gate || kind == Kind::ClockGate ||
           (kind == Kind::Flop && network.circuit.chain_of_flop[node] < 0);
  };
  auto observed_node = [&](int node) {
    Kind kind = circuit.nodes[node].kind;
    return kind == Kind::MacroIn || (kind == Kind::Flop && circuit.chain_of_flop[node] >= 0);
  };

  // nets with any path, then nets with an unblocked path, to an observation point
  std::vector<char> used(network.nets(), 0), observable(network.nets(), 0);
  for (int pass = 0; pass < 2; ++pass) {
    std::vector<char> &mark = pass == 0 ? used : observable;
    std::vector<int> pending;
    auto reach = [&](int net) {
      if (!mark[net]) {
        mark[net] = 1;
        pending.push_back(net);
      }
    };
    for (const Port &port : circuit.outputs) reach(port.net);
    for (size_t node = 0; node < circuit.nodes.size(); ++node)
      if (observed_node(static_cast<int>(node)))
        for (size_t pin = 0; pin < circuit.nodes[node].inputs.size(); ++pin)
          if (pass == 0 || pin_passes(network, ties, static_cast<int>(node), static_cast<int>(pin)))
            reach(circuit.nodes[node].inputs[pin]);
    while (!pending.empty()) {
      int net = pending.back();
      pending.pop_back();
      int driver = circuit.driver[net];
      if (driver < 0 || !passes_on(driver)) continue;
      const Node &item = circuit.nodes[driver];
      for (size_t pin = 0; pin < item.inputs.size(); ++pin)
        if (pass == 0 || pin_passes(network, ties, driver, static_cast<int>(pin))) reach(item.inputs[pin]);
    }
  }

  std::vector<Class> classes(circuit.faults.size(), Class::Undetected);
  for (size_t index = 0; index < circuit.faults.size(); ++index) {
    const Fault &fault = circuit.faults[index];
    const Node &node = circuit.nodes[fault.node];
    int net = fault.pin < 0 ? node.output : node.inputs[fault.pin];
    bool reaches, unblocked;
    if (fault.pin < 0) {
      reaches = used[net];
      unblocked = observable[net];
    } else if (observed_node(fault.node)) {
      reaches = true;
      unblocked = pin_passes(network, ties, fault.node, fault.pin);
    } else {
      reaches = used[node.output];
      unblocked = observable[node.output] && pin_passes(network, ties, fault.node, fault.pin);
    }
    Value site = ties[net];
    if (!reaches)
      classes[index] = Class::Unused;
    else if (same(site, constant(fault.value)))
      classes[index] = Class::Tied;
    else if (!unblocked && known(site) != ~0ull)
      classes[index] = Class::Blocked;
  }
  return classes;
}

struct Options {
  std::string model, patterns, faults, summary, transition_faults, activity;
  int threads = 1;
  uint64_t seed = 1;
  int random_blocks = 1000;
  int shift_patterns = 0;
  int64_t conflicts = 10000;
  bool short_run = false;
  bool self_check = false;
  bool hold_fill = true;
};

// Random blocks go on while each detects at least half of the faults left, since a random
// pattern kept for a few faults costs more test time than the merged tests of the same faults.
// Every second random pattern has the clock gates turned on, and every generated one. Tests of
// all the faults left are then searched in one round, since the search is fast and a large
// round lets the cubes merge into few patterns.
constexpr double kRandomYield = 0.5;
constexpr int kShortSearchBatch = 1024;
constexpr size_t kRefitTries = 48;
constexpr int kShortRandomBlocks = 8;
constexpr int kShortSearches = 1500;
constexpr int kShortShiftPatterns = 48;

// Transition faults are searched in rounds over a fixed shuffle of the fault list, so that one
// round's patterns spread over the block and detect most of the faults of the next.
constexpr int kTransitionBatch = 2048;
constexpr int kTransitionBatchGrowth = 4;
constexpr int kShortTransitionSearches = 3000;
constexpr int kHoldFillPasses = 2;
constexpr int kRetryConflictFactor = 5;

class Timer {
 public:
  double seconds() const {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
  }

 private:
  std::chrono::steady_clock::time_point start_ = std::chrono::steady_clock::now();
};

// What the test search concluded for one fault
struct Verdict {
  Outcome outcome = Outcome::Aborted;
  Class untestable = Class::Undetected;
  Cube cube;
  int calls = 0;
};

// A pattern under construction from the cubes of one round
struct Draft {
  std::vector<int8_t> inputs;   // by free input, -1 unset
  std::vector<int8_t> state;    // by flop
  std::vector<int> targets;
};

// Values that turn one clock gate's enable on in the capture cycle
struct EnableCube {
  int gate;
  std::vector<std::pair<int, int>> inputs;   // (free input, value)
  std::vector<std::pair<int, int>> state;    // (flop index, value)
};

class Generator {
 public:
  Generator(const Circuit &circuit, const Network &network, const Options &options)
      : circuit_(circuit), network_(network), options_(options), random_(options.seed) {
    for (int worker = 0; worker < options.threads; ++worker)
      simulators_.push_back(std::make_unique<FaultSimulator>(network));
    free_index_.assign(circuit.inputs.size(), -1);
    for (size_t index = 0; index < network.free_inputs.size(); ++index)
      free_index_[network.free_inputs[index]] = static_cast<int>(index);
  }

  void run(double read_seconds);

 private:
  std::vector<uint64_t> simulate(const Frame &frame, const std::vector<int> &faults);
  std::vector<int> first_detectors(const std::vector<Pattern> &candidates, const std::vector<int> &faults);
  int keep_detecting(std::vector<Pattern> &candidates, const std::vector<int> &faults, std::vector<int> *first = nullptr);
  std::vector<int> faults_with(Class value) const;
  Verdict search_fault(TestSearch &search, int fault);

  void classify_shift();
  void find_enables();
  uint64_t clock_on(const EnableCube &cube, const std::vector<uint64_t> &dropped, Frame &frame) const;
  void reduce_enable(EnableCube &cube, Frame &frame) const;
  void fill_enables(Pattern &pattern, const Draft *draft, Random &random) const;
  void cube_values(const Cube &cube, int fault, std::vector<std::pair<int, int>> &inputs,
                   std::vector<std::pair<int, int>> &state) const;
  int refit(std::vector<std::unique_ptr<TestSearch>> &searches, int fault, const std::vector<Draft> &drafts,
            std::vector<std::pair<int, int>> &inputs, std::vector<std::pair<int, int>> &state);
  void random_phase();
  void deterministic_phase();
  void compact();
  void final_pass();
  void add_chain_test();
  void shift_faults();
  void write_outputs(double total_seconds);

  // transition test
  void transition_setup();
  void find_closers();
  void transition_phase();
  void fill_transition(Pattern &pattern, std::vector<uint64_t> &care, const Draft &draft, Random &random) const;
  void hold_fill(std::vector<Pattern> &block, const std::vector<std::vector<uint64_t>> &care) const;
  std::vector<uint64_t> simulate_transitions(const Frame &launch, const Frame &capture, const std::vector<int> &faults);
  std::vector<int> transition_first(const std::vector<Pattern> &candidates, const std::vector<int> &faults,
                                    bool reverse = false);
  void classify_transition_untestable(const std::vector<int> &faults);
  void transition_final();
  void credit_stuck_at();
  void join_pattern_sets();
  std::string activity_text() const;
  std::string transition_faults_text() const;
  bool transition() const { return !options_.transition_faults.empty(); }
  void phase(const std::string &name, double seconds) {
    times_.push_back({name, seconds});
    std::fprintf(stderr, "atpg: %s done in %.1f s\n", name.c_str(), seconds);
  }

  const Circuit &circuit_;
  const Network &network_;
  const Options &options_;
  Random random_;
  std::vector<std::unique_ptr<FaultSimulator>> simulators_;
  std::vector<int> free_index_;
  std::vector<EnableCube> enables_;
  std::vector<std::vector<int8_t>> assumed_;   // by worker, by net

  std::vector<Class> status_;
  std::vector<char> shift_;
  std::vector<int> first_;
  std::vector<Pattern> patterns_;
  std::vector<Response> responses_;

  int random_blocks_ = 0;
  int random_kept_ = 0;
  int deterministic_kept_ = 0;
  int before_compaction_ = 0;
  int64_t searches_ = 0;
  int search_aborted_ = 0;
  int refitted_ = 0;
  int sim_mismatch_ = 0;
  int contradicted_ = 0;
  int unsearched_ = 0;
  int64_t drafts_ = 0;
  ProcedureStats procedure_;
  int shift_limit_ = 0;
  std::vector<std::pair<std::string, double>> times_;

  std::vector<TransitionFault> tfaults_;
  std::vector<Class> tstatus_;
  std::vector<int> tfirst_;                 // by transition fault, pattern index in the final set
  std::unique_ptr<Circuit> stuck_view_;     // the transition faults as stuck-at faults at their sites
  std::unique_ptr<Unrolled> unrolled_;
  std::vector<int> target_;                 // fault of the unrolled circuit, -1 for none
  std::vector<std::vector<std::pair<int, int>>> required_;
  std::vector<EnableCube> closers_;         // values that keep a clock gate or macro shut in both cycles
  int closer_gates_ = 0, closer_macros_ = 0, unclosable_ = 0;
  std::vector<Pattern> tpatterns_;
  std::vector<Response> tresponses_;
  std::vector<char> by_transition_;         // stuck-at faults first detected by a transition pattern
  int64_t tsearches_ = 0;
  int taborted_ = 0, tmismatch_ = 0, tcontradicted_ = 0, tbefore_compaction_ = 0, trounds_ = 0;
  int stuck_by_transition_ = 0;
};

std::vector<uint64_t> Generator::simulate(const Frame &frame, const std::vector<int> &faults) {
  std::vector<uint64_t> masks(faults.size(), 0);
  const int chunk = 256;
  const int count = static_cast<int>(faults.size());
  parallel_for((count + chunk - 1) / chunk, options_.threads, [&](int item, int worker) {
    FaultSimulator &simulator = *simulators_[worker];
    for (int index = item * chunk; index < std::min(count, (item + 1) * chunk); ++index)
      masks[index] = simulator.detect(circuit_.faults[faults[index]], frame);
  });
  return masks;
}

// Index of the first candidate detecting each fault, -1 if none, with blocks of up to 64
// patterns of one kind simulated in order and detected faults dropped.
std::vector<int> Generator::first_detectors(const std::vector<Pattern> &candidates, const std::vector<int> &faults) {
  std::vector<int> first(faults.size(), -1);
  std::vector<int> pending(faults.size());
  for (size_t index = 0; index < faults.size(); ++index) pending[index] = static_cast<int>(index);
  Frame frame;
  size_t start = 0;
  while (start < candidates.size() && !pending.empty()) {
    size_t end = start + 1;
    while (end < candidates.size() && end - start < 64 && candidates[end].reset == candidates[start].reset) ++end;
    pattern_frame(network_, candidates, start, end - start, frame);
    std::vector<int> ids;
    for (int index : pending) ids.push_back(faults[index]);
    std::vector<uint64_t> masks = simulate(frame, ids);
    std::vector<int> still;
    for (size_t item = 0; item < pending.size(); ++item) {
      if (masks[item])
        first[pending[item]] = static_cast<int>(start) + __builtin_ctzll(masks[item]);
      else
        still.push_back(pending[item]);
    }
    pending.swap(still);
    start = end;
  }
  return first;
}

// Appends the candidates that first detect some fault of the list, marks those faults
// detected and returns how many there were.
int Generator::keep_detecting(std::vector<Pattern> &candidates, const std::vector<int> &faults, std::vector<int> *first) {
  std::vector<int> found = first_detectors(candidates, faults);
  std::vector<char> keep(candidates.size(), 0);
  int detected = 0;
  for (size_t index = 0; index < faults.size(); ++index)
    if (found[index] >= 0) {
      keep[found[index]] = 1;
      status_[faults[index]] = Class::Detected;
      ++detected;
    }
  for (size_t index = 0; index < candidates.size(); ++index)
    if (keep[index]) patterns_.push_back(std::move(candidates[index]));
  if (first) *first = found;
  return detected;
}

std::vector<int> Generator::faults_with(Class value) const {
  std::vector<int> list;
  for (size_t index = 0; index < status_.size(); ++index)
    if (!shift_[index] && status_[index] == value) list.push_back(static_cast<int>(index));
  return list;
}

void Generator::classify_shift() {
  Timer timer;
  check_chains(network_);
  shift_ = find_shift_affecting(network_, options_.threads);
  status_ = structural_classes(network_);
  first_.assign(circuit_.faults.size(), -1);
  int count = static_cast<int>(std::count(shift_.begin(), shift_.end(), 1));
  std::fprintf(stderr, "atpg: %d of %zu faults disturb the shift\n", count, circuit_.faults.size());
  for (Class value : {Class::Unused, Class::Tied, Class::Blocked})
    std::fprintf(stderr, "atpg: %zd faults %s\n", std::count(status_.begin(), status_.end(), value), class_name(value));
  phase("shift_analysis", timer.seconds());
}

// A test of each clock gate's enable stuck at 0 holds values that turn the enable on. A gate
// that is off in the capture cycle hides the data logic of its whole bank, and an enable that
// needs several valid bits is seldom on in a random pattern, so the fill applies these values.
void Generator::find_enables() {
  Timer timer;
  Circuit gates = circuit_;
  gates.faults.clear();
  for (size_t node = 0; node < circuit_.nodes.size(); ++node)
    if (circuit_.nodes[node].kind == Kind::ClockGate) gates.faults.push_back({static_cast<int>(node), GateEnable, 0, 1});
  const int workers = options_.threads;
  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < workers; ++worker) searches.push_back(std::make_unique<TestSearch>(gates));
  const int count = static_cast<int>(gates.faults.size());
  std::vector<Outcome> outcomes(count, Outcome::Aborted);
  std::vector<Cube> cubes(count);
  parallel_for(workers, workers, [&](int slot, int) {
    for (int item = slot; item < count; item += workers)
      outcomes[item] = searches[slot]->search(item, Search::Constrained, options_.conflicts, &cubes[item]);
  });

  for (int item = 0; item < count; ++item) {
    if (outcomes[item] != Outcome::Test) continue;
    EnableCube cube{gates.faults[item].node, {}, {}};
    for (const auto &value : cubes[item].inputs) {
      if (value.first < 0 || value.first >= static_cast<int>(free_index_.size()) || free_index_[value.first] < 0)
        throw std::runtime_error("the enable of " + circuit_.nodes[cube.gate].instance + " needs input " +
                                 std::to_string(value.first) + ", which is not a free input");
      cube.inputs.push_back({free_index_[value.first], value.second});
    }
    for (const auto &value : cubes[item].state) cube.state.push_back({network_.flop_index[value.first], value.second});
    enables_.push_back(std::move(cube));
  }

  // The test also holds the values that move the data of one flop; only the enable's stay.
  size_t before = 0, after = 0;
  for (const EnableCube &cube : enables_) before += cube.inputs.size() + cube.state.size();
  std::vector<Frame> frames(workers);
  parallel_for(static_cast<int>(enables_.size()), workers,
               [&](int item, int worker) { reduce_enable(enables_[item], frames[worker]); });
  enables_.erase(std::remove_if(enables_.begin(), enables_.end(),
                                [](const EnableCube &cube) { return cube.inputs.empty() && cube.state.empty(); }),
                 enables_.end());
  for (const EnableCube &cube : enables_) after += cube.inputs.size() + cube.state.size();
  std::fprintf(stderr, "atpg: enable values: %zu in the tests, %zu kept\n", before, after);
  std::fprintf(stderr, "atpg: %zu of %d clock gates turned on in the fill\n", enables_.size(), count);

  // share of gated clocks on in a block of random patterns, without and with the fill
  Random random(options_.seed);
  std::vector<Pattern> block[2];
  for (int index = 0; index < 64; ++index) {
    block[0].push_back(random_pattern(network_, random, false));
    block[1].push_back(block[0].back());
    fill_enables(block[1].back(), nullptr, random);
  }
  double share[2] = {0, 0};
  for (int filled = 0; filled < 2 && count > 0; ++filled) {
    Frame frame;
    pattern_frame(network_, block[filled], 0, 64, frame);
    for (const Fault &fault : gates.faults) {
      Value clock = frame.nets[circuit_.nodes[fault.node].output];
      share[filled] += __builtin_popcountll(clock.one & ~clock.zero) / (64.0 * count);
    }
  }
  std::fprintf(stderr, "atpg: gated clocks on in %.0f%% of random patterns, %.0f%% with the fill\n",
               100 * share[0], 100 * share[1]);
  phase("enables", timer.seconds());
}

// Patterns (up to 64) in which the gate's clock is on in the capture cycle. Pattern v holds the
// cube's values but those that dropped[v] marks, and X on every other source.
uint64_t Generator::clock_on(const EnableCube &cube, const std::vector<uint64_t> &dropped, Frame &frame) const {
  std::vector<Value> inputs(network_.free_inputs.size(), kUnknown), state(circuit_.flops.size(), kUnknown);
  auto value_of = [](int value, uint64_t drop) { return Value{value == 0 ? ~0ull : drop, value == 1 ? ~0ull : drop}; };
  size_t item = 0;
  for (const auto &value : cube.inputs) inputs[value.first] = value_of(value.second, dropped[item++]);
  for (const auto &value : cube.state) state[value.first] = value_of(value.second, dropped[item++]);
  set_sources(network_, Cycle::Capture, inputs, state, frame);
  evaluate_frame(network_, frame);
  Value clock = frame.nets[circuit_.nodes[cube.gate].output];
  return clock.one & ~clock.zero;
}

// Values are dropped greedily in order. Each step tries up to 64 prefixes of the values still
// to try at once, keeps the longest prefix dropped that leaves the clock on and keeps the value
// after it. A cube that does not turn the clock on by itself is emptied.
void Generator::reduce_enable(EnableCube &cube, Frame &frame) const {
  const size_t count = cube.inputs.size() + cube.state.size();
  std::vector<uint64_t> dropped(count, 0);
  if (!(clock_on(cube, dropped, frame) & 1)) {
    cube.inputs.clear();
    cube.state.clear();
    return;
  }
  std::vector<char> kept(count, 1);
  size_t next = 0;
  while (next < count) {
    const size_t width = std::min<size_t>(64, count - next);
    std::vector<uint64_t> trial(count, 0);
    for (size_t item = 0; item < count; ++item) {
      if (!kept[item]) trial[item] = ~0ull;
      else if (item >= next && item < next + width) trial[item] = ~0ull << (item - next);
    }
    uint64_t on = clock_on(cube, trial, frame);
    size_t good = 0;
    while (good < width && ((on >> good) & 1)) ++good;
    for (size_t item = next; item < next + good; ++item) kept[item] = 0;
    next += good == width ? width : good + 1;
  }
  size_t item = 0;
  auto keep = [&](std::vector<std::pair<int, int>> &list) {
    std::vector<std::pair<int, int>> left;
    for (const auto &value : list)
      if (kept[item++]) left.push_back(value);
    list.swap(left);
  };
  keep(cube.inputs);
  keep(cube.state);
}

// The gates go in an order drawn for each pattern, each where its values agree with the
// draft's and with those of the gates before it.
void Generator::fill_enables(Pattern &pattern, const Draft *draft, Random &random) const {
  if (enables_.empty()) return;
  std::vector<int8_t> inputs = draft ? draft->inputs : std::vector<int8_t>(network_.free_inputs.size(), -1);
  std::vector<int8_t> state = draft ? draft->state : std::vector<int8_t>(circuit_.flops.size(), -1);
  std::vector<int> order(enables_.size());
  for (size_t index = 0; index < order.size(); ++index) order[index] = static_cast<int>(index);
  for (size_t index = order.size() - 1; index > 0; --index) std::swap(order[index], order[random.next() % (index + 1)]);

  for (int index : order) {
    const EnableCube &cube = enables_[index];
    bool fits = true;
    for (const auto &value : cube.inputs) fits = fits && (inputs[value.first] < 0 || inputs[value.first] == value.second);
    for (const auto &value : cube.state) fits = fits && (state[value.first] < 0 || state[value.first] == value.second);
    if (!fits) continue;
    for (const auto &value : cube.inputs) {
      inputs[value.first] = static_cast<int8_t>(value.second);
      pattern.set_input(value.first, value.second);
    }
    for (const auto &value : cube.state) {
      state[value.first] = static_cast<int8_t>(value.second);
      pattern.set_flop(value.first, value.second);
    }
  }
}

void Generator::random_phase() {
  Timer timer;

  // Two reset patterns first; one loads every flop with 1 so that a reset stuck inactive shows.
  std::vector<Pattern> resets;
  resets.push_back(random_pattern(network_, random_, true));
  for (size_t flop = 0; flop < circuit_.flops.size(); ++flop) resets.back().set_flop(static_cast<int>(flop), 1);
  resets.push_back(random_pattern(network_, random_, true));
  keep_detecting(resets, faults_with(Class::Undetected));
  random_kept_ = static_cast<int>(patterns_.size());

  int blocks = options_.random_blocks;
  if (options_.short_run) blocks = std::min(blocks, kShortRandomBlocks);
  for (int block = 0; block < blocks; ++block) {
    std::vector<int> remaining = faults_with(Class::Undetected);
    if (remaining.empty()) break;
    std::vector<Pattern> candidates;
    for (int index = 0; index < 64; ++index) {
      candidates.push_back(random_pattern(network_, random_, false));
      if (index % 2) fill_enables(candidates.back(), nullptr, random_);
    }
    size_t before = patterns_.size();
    int detected = keep_detecting(candidates, remaining);
    random_kept_ += static_cast<int>(patterns_.size() - before);
    ++random_blocks_;
    if (detected < std::max(1.0, kRandomYield * remaining.size())) break;
  }
  std::fprintf(stderr, "atpg: random phase kept %d patterns from %d blocks, %zu faults left\n", random_kept_,
               random_blocks_, faults_with(Class::Undetected).size());
  phase("random", timer.seconds());
}

Verdict Generator::search_fault(TestSearch &search, int fault) {
  Verdict verdict;
  const Search modes[] = {Search::Constrained, Search::MacrosOpen, Search::Relaxed};
  for (int step = 0; step < 3; ++step) {
    Cube cube;
    Outcome outcome = search.search(fault, modes[step], options_.conflicts, &cube);
    ++verdict.calls;
    if (outcome == Outcome::Aborted) {
      verdict.outcome = Outcome::Aborted;
      return verdict;
    }
    if (outcome == Outcome::Test) {
      verdict.outcome = step == 0 ? Outcome::Test : Outcome::Untestable;
      verdict.untestable = step == 1 ? Class::UntestableMacro : Class::UntestableHeld;
      if (step == 0) verdict.cube = std::move(cube);
      return verdict;
    }
  }
  verdict.outcome = Outcome::Untestable;
  verdict.untestable = Class::Redundant;
  return verdict;
}

// The values of a test by free input and by flop index, sorted
void Generator::cube_values(const Cube &cube, int fault, std::vector<std::pair<int, int>> &inputs,
                            std::vector<std::pair<int, int>> &state) const {
  inputs.clear();
  state.clear();
  for (const auto &value : cube.inputs) {
    if (value.first < 0 || value.first >= static_cast<int>(free_index_.size()) || free_index_[value.first] < 0 ||
        (value.second != 0 && value.second != 1))
      throw std::runtime_error("the test of " + circuit_.fault_label(circuit_.faults[fault]) + " sets input " +
                               std::to_string(value.first) + ", which is not a free input");
    inputs.push_back({free_index_[value.first], value.second});
  }
  for (const auto &value : cube.state) {
    if (value.first < 0 || value.first >= static_cast<int>(circuit_.nodes.size()) ||
        network_.flop_index[value.first] < 0 || (value.second != 0 && value.second != 1))
      throw std::runtime_error("the test of " + circuit_.fault_label(circuit_.faults[fault]) + " sets node " +
                               std::to_string(value.first) + ", which is not a flop");
    state.push_back({network_.flop_index[value.first], value.second});
  }
  for (auto *list : {&inputs, &state}) {
    std::sort(list->begin(), list->end());
    for (size_t index = 1; index < list->size(); ++index)
      if ((*list)[index].first == (*list)[index - 1].first && (*list)[index].second != (*list)[index - 1].second)
        throw std::runtime_error("the test of " + circuit_.fault_label(circuit_.faults[fault]) + " contradicts itself");
  }
}

int conflicts(const Draft &draft, const std::vector<std::pair<int, int>> &inputs,
              const std::vector<std::pair<int, int>> &state) {
  int count = 0;
  for (const auto &value : inputs) count += draft.inputs[value.first] >= 0 && draft.inputs[value.first] != value.second;
  for (const auto &value : state) count += draft.state[value.first] >= 0 && draft.state[value.first] != value.second;
  return count;
}

// A test that fits no draft is searched for again under the values of the drafts that it
// conflicts with least, since another test of the same fault may agree with one of them. The
// first of those drafts in that order to take a test gets it.
int Generator::refit(std::vector<std::unique_ptr<TestSearch>> &searches, int fault, const std::vector<Draft> &drafts,
                     std::vector<std::pair<int, int>> &inputs, std::vector<std::pair<int, int>> &state) {
  std::vector<std::pair<int, int>> ranked;
  for (size_t index = 0; index < drafts.size(); ++index)
    ranked.push_back({conflicts(drafts[index], inputs, state), static_cast<int>(index)});
  const size_t tries = std::min(ranked.size(), kRefitTries);
  std::partial_sort(ranked.begin(), ranked.begin() + tries, ranked.end());

  const int workers = static_cast<int>(searches.size());
  std::vector<Outcome> outcomes(tries, Outcome::Aborted);
  std::vector<Cube> cubes(tries);
  if (assumed_.empty()) assumed_.assign(workers, std::vector<int8_t>(network_.nets(), -1));
  parallel_for(workers, workers, [&](int slot, int) {
    std::vector<int8_t> &assumed = assumed_[slot];
    for (size_t item = slot; item < tries; item += workers) {
      const Draft &draft = drafts[ranked[item].second];
      for (size_t input = 0; input < draft.inputs.size(); ++input)
        assumed[circuit_.inputs[network_.free_inputs[input]].net] = draft.inputs[input];
      for (size_t flop = 0; flop < draft.state.size(); ++flop)
        assumed[circuit_.nodes[circuit_.flops[flop]].output] = draft.state[flop];
      outcomes[item] = searches[slot]->search(fault, Search::Constrained, options_.conflicts, &cubes[item], &assumed);
      for (size_t input = 0; input < draft.inputs.size(); ++input)
        assumed[circuit_.inputs[network_.free_inputs[input]].net] = -1;
      for (size_t flop = 0; flop < draft.state.size(); ++flop) assumed[circuit_.nodes[circuit_.flops[flop]].output] = -1;
    }
  });
  searches_ += static_cast<int64_t>(tries);

  for (size_t item = 0; item < tries; ++item) {
    if (outcomes[item] != Outcome::Test) continue;
    std::vector<std::pair<int, int>> new_inputs, new_state;
    cube_values(cubes[item], fault, new_inputs, new_state);
    if (conflicts(drafts[ranked[item].second], new_inputs, new_state))
      throw std::logic_error("the test of " + circuit_.fault_label(circuit_.faults[fault]) +
                             " disagrees with the values it was searched under");
    inputs.swap(new_inputs);
    state.swap(new_state);
    ++refitted_;
    return ranked[item].second;
  }
  return -1;
}

void Generator::deterministic_phase() {
  Timer timer;
  const int workers = options_.threads;
  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < workers; ++worker) searches.push_back(std::make_unique<TestSearch>(circuit_));

  std::vector<int> targets = faults_with(Class::Undetected);
  const int flops = static_cast<int>(circuit_.flops.size());
  const int inputs = static_cast<int>(network_.free_inputs.size());
  size_t cursor = 0;
  int rounds = 0;
  std::vector<int> position(circuit_.faults.size(), -1);
  while (cursor < targets.size()) {
    if (options_.short_run && searches_ >= kShortSearches) break;
    std::vector<int> batch;
    const size_t batch_size = options_.short_run ? kShortSearchBatch : targets.size();
    while (cursor < targets.size() && batch.size() < batch_size) {
      int fault = targets[cursor++];
      if (status_[fault] == Class::Undetected) batch.push_back(fault);
    }
    if (batch.empty()) break;
    ++rounds;

    // Worker w searches batch items w, w + workers, ... with its own search object, so the
    // verdicts do not depend on timing.
    std::vector<Verdict> verdicts(batch.size());
    parallel_for(workers, workers, [&](int slot, int) {
      for (size_t item = slot; item < batch.size(); item += workers)
        verdicts[item] = search_fault(*searches[slot], batch[item]);
    });

    // verdicts applied in fault order
    std::vector<std::vector<std::pair<int, int>>> wanted_inputs(batch.size()), wanted_state(batch.size());
    std::vector<size_t> tested;
    for (size_t item = 0; item < batch.size(); ++item) {
      Verdict &verdict = verdicts[item];
      int fault = batch[item];
      searches_ += verdict.calls;
      if (verdict.outcome == Outcome::Aborted) {
        status_[fault] = Class::Aborted;
        ++search_aborted_;
        continue;
      }
      if (verdict.outcome == Outcome::Untestable) {
        status_[fault] = verdict.untestable;
        continue;
      }
      cube_values(verdict.cube, fault, wanted_inputs[item], wanted_state[item]);
      tested.push_back(item);
    }

    // Cubes are merged into patterns first fit, the largest cubes first, and a cube that fits no
    // pattern is searched for again under the values of a few.
    std::stable_sort(tested.begin(), tested.end(), [&](size_t a, size_t b) {
      return wanted_inputs[a].size() + wanted_state[a].size() > wanted_inputs[b].size() + wanted_state[b].size();
    });
    std::vector<Draft> drafts;
    std::vector<int> draft_of(batch.size(), -1);
    for (size_t item : tested) {
      auto fits = [&](const Draft &draft) {
        for (const auto &value : wanted_inputs[item])
          if (draft.inputs[value.first] >= 0 && draft.inputs[value.first] != value.second) return false;
        for (const auto &value : wanted_state[item])
          if (draft.state[value.first] >= 0 && draft.state[value.first] != value.second) return false;
        return true;
      };
      size_t chosen = 0;
      while (chosen < drafts.size() && !fits(drafts[chosen])) ++chosen;
      if (chosen == drafts.size() && !drafts.empty()) {
        int found = refit(searches, batch[item], drafts, wanted_inputs[item], wanted_state[item]);
        if (found >= 0) chosen = static_cast<size_t>(found);
      }
      if (chosen == drafts.size())
        drafts.push_back({std::vector<int8_t>(inputs, -1), std::vector<int8_t>(flops, -1), {}});
      Draft &draft = drafts[chosen];
      for (const auto &value : wanted_inputs[item]) draft.inputs[value.first] = static_cast<int8_t>(value.second);
      for (const auto &value : wanted_state[item]) draft.state[value.first] = static_cast<int8_t>(value.second);
      draft.targets.push_back(static_cast<int>(item));
      draft_of[item] = static_cast<int>(chosen);
    }
    if (drafts.empty()) continue;

    // random fill, then simulation against every fault still open
    std::vector<Pattern> candidates;
    for (const Draft &draft : drafts) {
      Random fill(mix(options_.seed, static_cast<uint64_t>(drafts_++)));
      Pattern pattern = random_pattern(network_, fill, false);
      fill_enables(pattern, &draft, fill);
      for (int input = 0; input < inputs; ++input)
        if (draft.inputs[input] >= 0) pattern.set_input(input, draft.inputs[input]);
      for (int flop = 0; flop < flops; ++flop)
        if (draft.state[flop] >= 0) pattern.set_flop(flop, draft.state[flop]);
      candidates.push_back(std::move(pattern));
    }
    std::vector<int> open = faults_with(Class::Undetected);
    std::vector<int> aborted = faults_with(Class::Aborted);
    open.insert(open.end(), aborted.begin(), aborted.end());
    std::sort(open.begin(), open.end());

    // Each target must be detected by its own pattern; a target first caught by an earlier
    // pattern of the round is simulated against its own one as well.
    std::vector<Pattern> copies = candidates;
    std::vector<int> first;
    size_t before = patterns_.size();
    keep_detecting(candidates, open, &first);
    deterministic_kept_ += static_cast<int>(patterns_.size() - before);
    for (size_t index = 0; index < open.size(); ++index) position[open[index]] = static_cast<int>(index);
    for (size_t item = 0; item < batch.size(); ++item) {
      if (draft_of[item] < 0) continue;
      int fault = batch[item];
      if (position[fault] < 0) throw std::logic_error("a target is missing from the open faults");
      int found = first[position[fault]];
      bool own = found == draft_of[item];
      if (!own) {
        Frame frame;
        pattern_frame(network_, copies, draft_of[item], 1, frame);
        own = simulators_[0]->detect(circuit_.faults[fault], frame) != 0;
      }
      if (!own) {
        ++sim_mismatch_;
        std::fprintf(stderr, "atpg: the test found for %s does not detect it in simulation\n",
                     circuit_.fault_label(circuit_.faults[fault]).c_str());
        if (found < 0) status_[fault] = Class::Aborted;
      }
    }
  }
  for (int fault : faults_with(Class::Undetected)) {
    status_[fault] = Class::NotDetected;
    ++unsearched_;
  }
  std::fprintf(stderr,
               "atpg: %d search rounds, %lld searches, %d tests searched again into a pattern, %d patterns kept, "
               "%d aborted, %d not searched\n",
               rounds, static_cast<long long>(searches_), refitted_, deterministic_kept_, search_aborted_, unsearched_);
  phase("deterministic", timer.seconds());
}

// Reverse order fault simulation keeps the last pattern that detects each fault; a forward pass
// then keeps the first. The passes alternate until the set stops shrinking.
void Generator::compact() {
  Timer timer;
  before_compaction_ = static_cast<int>(patterns_.size());
  std::vector<int> detected;
  for (int fault : faults_with(Class::Detected))
    if (!by_transition_[fault]) detected.push_back(fault);
  for (int pass = 0; pass < 6; ++pass) {
    const bool reverse = pass % 2 == 0;
    std::vector<int> pending = detected;
    std::vector<char> keep(patterns_.size(), 0);
    Frame frame;
    size_t done = 0;
    while (done < patterns_.size() && !pending.empty()) {
      size_t start, end;
      if (reverse) {
        end = patterns_.size() - done;
        start = end - 1;
        while (start > 0 && end - start < 64 && patterns_[start - 1].reset == patterns_[end - 1].reset) --start;
      } else {
        start = done;
        end = start + 1;
        while (end < patterns_.size() && end - start < 64 && patterns_[end].reset == patterns_[start].reset) ++end;
      }
      pattern_frame(network_, patterns_, start, end - start, frame);
      std::vector<uint64_t> masks = simulate(frame, pending);
      std::vector<int> still;
      for (size_t index = 0; index < pending.size(); ++index) {
        if (masks[index])
          keep[start + (reverse ? 63 - __builtin_clzll(masks[index]) : __builtin_ctzll(masks[index]))] = 1;
        else
          still.push_back(pending[index]);
      }
      pending.swap(still);
      done += end - start;
    }
    if (!pending.empty())
      throw std::runtime_error(std::to_string(pending.size()) + " detected faults, among them " +
                               circuit_.fault_label(circuit_.faults[pending[0]]) +
                               ", are not detected by the pattern set");
    std::vector<Pattern> kept;
    for (size_t index = 0; index < patterns_.size(); ++index)
      if (keep[index]) kept.push_back(std::move(patterns_[index]));
    bool same_size = kept.size() == patterns_.size();
    patterns_.swap(kept);
    if (same_size && pass > 0) break;
  }
  std::fprintf(stderr, "atpg: compaction kept %zu of %d patterns\n", patterns_.size(), before_compaction_);
  phase("compaction", timer.seconds());
}

// First detecting pattern of every capture model fault in the final order, and the expected
// responses.
void Generator::final_pass() {
  Timer timer;
  std::vector<int> pending;
  for (size_t index = 0; index < status_.size(); ++index)
    if (!shift_[index] && !by_transition_[index]) pending.push_back(static_cast<int>(index));
  responses_.assign(patterns_.size(), Response());
  Frame frame;
  size_t start = 0;
  while (start < patterns_.size()) {
    size_t end = start + 1;
    while (end < patterns_.size() && end - start < 64 && patterns_[end].reset == patterns_[start].reset) ++end;
    pattern_frame(network_, patterns_, start, end - start, frame);
    for (size_t index = start; index < end; ++index)
      responses_[index] = response_of(network_, frame, static_cast<int>(index - start));
    if (!pending.empty()) {
      std::vector<uint64_t> masks = simulate(frame, pending);
      std::vector<int> still;
      for (size_t index = 0; index < pending.size(); ++index) {
        if (masks[index])
          first_[pending[index]] = static_cast<int>(start) + __builtin_ctzll(masks[index]);
        else
          still.push_back(pending[index]);
      }
      pending.swap(still);
    }
    start = end;
  }

  for (size_t index = 0; index < status_.size(); ++index) {
    if (shift_[index] || by_transition_[index]) continue;
    Class &value = status_[index];
    if (first_[index] >= 0) {
      if (structural(value))
        throw std::logic_error(circuit_.fault_label(circuit_.faults[index]) + " was found " + class_name(value) +
                               " but a pattern detects it");
      if (value == Class::Redundant || value == Class::UntestableHeld || value == Class::UntestableMacro) {
        ++contradicted_;
        std::fprintf(stderr, "atpg: %s was found %s but a pattern detects it\n",
                     circuit_.fault_label(circuit_.faults[index]).c_str(), class_name(value));
      }
      value = Class::Detected;
    } else if (value == Class::Detected) {
      throw std::runtime_error(circuit_.fault_label(circuit_.faults[index]) + " was lost from the pattern set");
    } else if (value == Class::Undetected) {
      value = Class::NotDetected;
    }
  }
  phase("final_simulation", timer.seconds());
}

// The chain test goes first. It leaves the capture model's faults alone, since they keep the
// shift exact, so their first patterns move up by one.
void Generator::add_chain_test() {
  Pattern pattern = chain_pattern(network_);
  responses_.insert(responses_.begin(), chain_response(network_, pattern));
  patterns_.insert(patterns_.begin(), std::move(pattern));
  for (size_t index = 0; index < first_.size(); ++index)
    if (!shift_[index] && first_[index] >= 0) ++first_[index];
}

void Generator::shift_faults() {
  Timer timer;
  std::vector<int> faults;
  for (size_t index = 0; index < shift_.size(); ++index)
    if (shift_[index]) faults.push_back(static_cast<int>(index));
  procedure_.progress = true;
  shift_limit_ = options_.shift_patterns;
  if (options_.short_run) shift_limit_ = shift_limit_ == 0 ? kShortShiftPatterns : std::min(shift_limit_, kShortShiftPatterns);
  std::vector<int> first = simulate_procedure(network_, patterns_, responses_, faults, options_.threads, shift_limit_,
                                              &procedure_);
  int detected = 0;
  for (size_t item = 0; item < faults.size(); ++item) {
    Class &value = status_[faults[item]];
    if (structural(value)) {
      if (first[item] >= 0)
        throw std::logic_error(circuit_.fault_label(circuit_.faults[faults[item]]) + " was found " +
                               class_name(value) + " but pattern " + std::to_string(first[item]) + " detects it");
      continue;
    }
    first_[faults[item]] = first[item];
    value = first[item] >= 0 ? Class::Detected
            : procedure_.unknown_only.count(faults[item]) ? Class::PossiblyDetected
                                                        : Class::NotDetected;
    detected += first[item] >= 0;
  }
  std::fprintf(stderr,
               "atpg: %d of %zu shift faults detected, %d never known, %d with a frozen flop, %zu stopped, "
               "%lld group patterns, %d regroupings\n",
               detected, faults.size(), procedure_.never_known, procedure_.frozen, procedure_.stopped_faults.size(),
               static_cast<long long>(procedure_.group_rounds), procedure_.repacks);
  for (int fault : procedure_.stopped_faults)
    std::fprintf(stderr, "atpg: stopped before the last pattern: %s\n", circuit_.fault_label(circuit_.faults[fault]).c_str());
  phase("shift_faults", timer.seconds());
}

void write_or_fail(const std::string &path, const std::string &text) {
  std::string temporary = path + ".part";
  {
    std::ofstream stream(temporary, std::ios::binary);
    stream << text;
    stream.flush();
    if (!stream) throw std::runtime_error(temporary + ": can't write");
  }
  if (std::rename(temporary.c_str(), path.c_str()) != 0) throw std::runtime_error(path + ": can't rename");
}

std::string fixed(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f", value);
  return text;
}

std::string percent(double part, double whole) { return fixed(whole > 0 ? 100.0 * part / whole : 0.0); }

void Generator::write_outputs(double total_seconds) {
  Timer timer;
  std::ostringstream patterns;
  write_patterns(patterns, network_, patterns_, responses_);

  std::ostringstream faults;
  faults << "recon-stuck-at-faults 1\n";
  for (size_t index = 0; index < status_.size(); ++index) {
    Class value = status_[index];
    if (value == Class::Undetected) throw std::logic_error("fault " + std::to_string(index) + " left unclassified");
    if ((value == Class::Detected) != (first_[index] >= 0))
      throw std::logic_error("fault " + std::to_string(index) + " has a class that disagrees with its pattern");
    faults << "fault " << index << " " << class_name(value) << " " << first_[index] << " " << int(shift_[index]) << "\n";
  }
  faults << "end\n";

  std::map<std::string, int64_t> count, weight;
  int64_t uncollapsed = 0;
  int chain_detected = 0;
  for (size_t index = 0; index < status_.size(); ++index) {
    count[class_name(status_[index])] += 1;
    weight[class_name(status_[index])] += circuit_.faults[index].equivalents;
    uncollapsed += circuit_.faults[index].equivalents;
    chain_detected += status_[index] == Class::Detected && first_[index] == 0;
  }
  const int64_t collapsed = static_cast<int64_t>(status_.size());
  auto testable = [&](std::map<std::string, int64_t> &table, int64_t all) {
    int64_t rest = all;
    for (Class value : kClasses)
      if (undetectable(value)) rest -= table[class_name(value)];
    return static_cast<double>(rest);
  };
  auto credited = [&](std::map<std::string, int64_t> &table) {
    return table["detected"] + 0.5 * table["possibly_detected"];
  };
  int resets = 0, chain_tests = 0, shift_count = 0, shift_detected = 0;
  for (const Pattern &pattern : patterns_) {
    resets += pattern.reset;
    chain_tests += pattern.chain;
  }
  for (size_t index = 0; index < shift_.size(); ++index)
    if (shift_[index]) {
      ++shift_count;
      shift_detected += status_[index] == Class::Detected;
    }

  // A chain test has no capture cycle; the last unload follows the last pattern. A transition
  // pattern takes a shift period of dead time on each side of its two pulses.
  const int64_t length = shift_length(circuit_);
  int transitions = 0;
  for (const Pattern &pattern : patterns_) transitions += pattern.transition;
  const int64_t cycles = static_cast<int64_t>(patterns_.size()) * (length + 1) - chain_tests + transitions + length;
  const int64_t stuck_patterns = static_cast<int64_t>(patterns_.size()) - chain_tests - transitions;
  const double chain_ms = chain_tests * length * 50e-6;
  const double transition_ms = transitions * ((length + 2) * 50e-6 + 7.299e-6);
  const double stuck_ms = (stuck_patterns * (length + 1) + length) * 50e-6;

  std::ostringstream summary;
  summary << "recon-stuck-at-summary 1\n"
          << "generator dft/atpg\n"
          << "model " << options_.model << "\n"
          << "faults_uncollapsed " << uncollapsed << "\n"
          << "faults_collapsed " << collapsed << "\n";
  for (Class value : kClasses) summary << "class " << class_name(value) << " " << count[class_name(value)] << "\n";
  for (Class value : kClasses)
    summary << "class_uncollapsed " << class_name(value) << " " << weight[class_name(value)] << "\n";
  summary << "chain_test_detected " << chain_detected << "\n"
          << "shift_affecting " << shift_count << "\n"
          << "shift_affecting_detected " << shift_detected << "\n"
          << "shift_affecting_never_known " << procedure_.never_known << "\n"
          << "shift_affecting_frozen " << procedure_.frozen << "\n"
          << "shift_affecting_stopped " << procedure_.stopped_faults.size() << "\n"
          << "shift_patterns_limit " << shift_limit_ << "\n"
          << "shift_irregular_flops " << procedure_.irregular_flops << "\n"
          << "fault_coverage_percent " << percent(count["detected"], collapsed) << "\n"
          << "test_coverage_percent " << percent(count["detected"], testable(count, collapsed)) << "\n"
          << "test_coverage_pd50_percent " << percent(credited(count), testable(count, collapsed)) << "\n"
          << "fault_coverage_uncollapsed_percent " << percent(weight["detected"], uncollapsed) << "\n"
          << "test_coverage_uncollapsed_percent " << percent(weight["detected"], testable(weight, uncollapsed)) << "\n"
          << "test_coverage_pd50_uncollapsed_percent " << percent(credited(weight), testable(weight, uncollapsed))
          << "\n"
          << "patterns " << patterns_.size() << "\n"
          << "chain_patterns " << chain_tests << "\n"
          << "reset_patterns " << resets << "\n"
          << "patterns_before_compaction " << before_compaction_ << "\n"
          << "longest_chain " << length << "\n"
          << "test_cycles " << cycles << "\n"
          << "test_time_ms " << fixed(cycles * 50e-6 + transitions * 7.299e-6) << "\n"
          << "transition_patterns " << transitions << "\n"
          << "stuck_at_patterns " << stuck_patterns << "\n"
          << "test_time_chain_ms " << fixed(chain_ms) << "\n"
          << "test_time_transition_ms " << fixed(transition_ms) << "\n"
          << "test_time_stuck_at_ms " << fixed(stuck_ms) << "\n"
          << "stuck_at_detected_by_transition " << stuck_by_transition_ << "\n"
          << "tester_bits_per_chain " << static_cast<int64_t>(patterns_.size()) * length << "\n"
          << "enable_gates " << enables_.size() << "\n"
          << "random_blocks " << random_blocks_ << "\n"
          << "random_patterns_kept " << random_kept_ << "\n"
          << "deterministic_patterns_kept " << deterministic_kept_ << "\n"
          << "searches " << searches_ << "\n"
          << "search_aborted " << search_aborted_ << "\n"
          << "tests_refitted " << refitted_ << "\n"
          << "not_searched " << unsearched_ << "\n"
          << "sim_mismatch " << sim_mismatch_ + contradicted_ << "\n"
          << "procedure_group_patterns " << procedure_.group_rounds << "\n";
  for (const auto &time : times_) summary << "time_" << time.first << "_s " << fixed(time.second) << "\n";
  summary << "time_total_s " << fixed(total_seconds + timer.seconds()) << "\n"
          << "threads " << options_.threads << "\n"
          << "seed " << options_.seed << "\n"
          << "short " << (options_.short_run ? 1 : 0) << "\n";

  write_or_fail(options_.patterns, patterns.str());
  write_or_fail(options_.faults, faults.str());
  if (transition()) {
    std::map<std::string, int64_t> tcount, tweight;
    int64_t tuncollapsed = 0, clock_faults = 0, clock_detected = 0;
    for (size_t index = 0; index < tfaults_.size(); ++index) {
      tcount[class_name(tstatus_[index])] += 1;
      tweight[class_name(tstatus_[index])] += tfaults_[index].equivalents;
      tuncollapsed += tfaults_[index].equivalents;
      clock_faults += tfaults_[index].clock;
      clock_detected += tfaults_[index].clock && tstatus_[index] == Class::Detected;
    }
    const int64_t tcollapsed = static_cast<int64_t>(tfaults_.size());
    auto ttestable = [&](std::map<std::string, int64_t> &table, int64_t all) {
      return static_cast<double>(all - table["unused"] - table["tied"] - table["blocked"] - table["redundant"]);
    };
    summary << "transition_faults_uncollapsed " << tuncollapsed << "\n"
            << "transition_faults_collapsed " << tcollapsed << "\n";
    for (Class value : kTransitionClasses)
      summary << "transition_class " << class_name(value) << " " << tcount[class_name(value)] << "\n";
    for (Class value : kTransitionClasses)
      summary << "transition_class_uncollapsed " << class_name(value) << " " << tweight[class_name(value)] << "\n";
    summary << "transition_clock_faults " << clock_faults << "\n"
            << "transition_clock_detected " << clock_detected << "\n"
            << "transition_fault_coverage_percent " << percent(tcount["detected"], tcollapsed) << "\n"
            << "transition_test_coverage_percent " << percent(tcount["detected"], ttestable(tcount, tcollapsed)) << "\n"
            << "transition_fault_coverage_uncollapsed_percent " << percent(tweight["detected"], tuncollapsed) << "\n"
            << "transition_test_coverage_uncollapsed_percent "
            << percent(tweight["detected"], ttestable(tweight, tuncollapsed)) << "\n"
            << "transition_patterns_before_compaction " << tbefore_compaction_ << "\n"
            << "transition_searches " << tsearches_ << "\n"
            << "transition_rounds " << trounds_ << "\n"
            << "transition_aborted " << taborted_ << "\n"
            << "transition_sim_mismatch " << tmismatch_ + tcontradicted_ << "\n"
            << "transition_fill " << (options_.hold_fill ? "hold" : "random") << "\n"
            << "shut_gates " << closer_gates_ << "\n"
            << "shut_macros " << closer_macros_ << "\n"
            << "unshut " << unclosable_ << "\n";
  }
  summary << "end\n";
  write_or_fail(options_.summary, summary.str());
}

// Transition test

void Generator::transition_setup() {
  Timer timer;
  tfaults_ = transition_faults(network_);
  const size_t count = tfaults_.size();
  tstatus_.assign(count, Class::Undetected);
  tfirst_.assign(count, -1);

  // Unused and blocked are those of the stuck-at fault that the capture cycle must show; both
  // directions of a site that the tie cells fix are tied.
  stuck_view_ = std::make_unique<Circuit>(circuit_);
  stuck_view_->faults.clear();
  for (const TransitionFault &fault : tfaults_)
    stuck_view_->faults.push_back({fault.node, fault.pin, fault.clock ? 0 : (fault.rise ? 0 : 1), 1});
  const Network view(*stuck_view_);
  const std::vector<Class> structure = structural_classes(view);
  const std::vector<Value> ties = tie_values(network_);
  unrolled_ = std::make_unique<Unrolled>(unroll(circuit_));
  target_.assign(count, -1);
  required_.assign(count, {});
  for (size_t index = 0; index < count; ++index) {
    const TransitionFault &fault = tfaults_[index];
    Kind kind = circuit_.nodes[fault.node].kind;
    if (known(ties[site_net(circuit_, fault)]) == ~0ull)
      tstatus_[index] = Class::Tied;
    else if (structure[index] == Class::Unused || structure[index] == Class::Blocked)
      tstatus_[index] = structure[index];
    else if (kind == Kind::MacroIn || kind == Kind::MacroOut)
      tstatus_[index] = Class::UntestableMacro;
    if (tstatus_[index] != Class::Undetected) continue;
    TransitionTarget target = target_of(*unrolled_, circuit_, fault);
    if (target.fault.node < 0) {
      tstatus_[index] = Class::UntestableLoc;
      continue;
    }
    target_[index] = static_cast<int>(unrolled_->circuit.faults.size());
    unrolled_->circuit.faults.push_back(target.fault);
    if (target.launch_net >= 0) required_[index] = {{target.launch_net, target.launch_value}};
  }
  int clock = 0;
  for (const TransitionFault &fault : tfaults_) clock += fault.clock;
  std::fprintf(stderr, "atpg: %zu transition faults, %d on the clock network, %zd tied, %zd unused, %zd blocked\n",
               count, clock, std::count(tstatus_.begin(), tstatus_.end(), Class::Tied),
               std::count(tstatus_.begin(), tstatus_.end(), Class::Unused),
               std::count(tstatus_.begin(), tstatus_.end(), Class::Blocked));
  find_closers();
  phase("transition_setup", timer.seconds());
}

// A clock gate is shut in both cycles by a 0 on its enable in each; a macro by both memory
// enables low, or failing that its own enable low and the BIST port deselected.
void Generator::find_closers() {
  const Unrolled &unrolled = *unrolled_;
  struct Wish {
    int item;
    std::vector<std::vector<std::pair<int, int>>> choices;
  };
  std::vector<Wish> wishes;
  std::map<std::string, std::map<std::string, int>> macro_pins;
  for (size_t node = 0; node < circuit_.nodes.size(); ++node) {
    const Node &item = circuit_.nodes[node];
    if (item.kind == Kind::ClockGate) {
      int net = item.inputs[GateEnable];
      wishes.push_back({static_cast<int>(node), {{{unrolled.launch_net[net], 0}, {unrolled.capture_net[net], 0}}}});
    }
    if (item.kind == Kind::MacroIn) macro_pins[item.instance][item.pin] = static_cast<int>(node);
  }
  closer_gates_ = static_cast<int>(wishes.size());
  for (const auto &macro : macro_pins) {
    const auto &pins = macro.second;
    auto net = [&](const char *pin) { return pins.count(pin) ? circuit_.nodes[pins.at(pin)].inputs[0] : -1; };
    int enable = net("A_MEN"), bist_enable = net("A_BIST_MEN"), select = net("A_BIST_EN");
    if (enable < 0) continue;
    auto both = [&](int at, std::vector<std::pair<int, int>> &list) {
      list.push_back({unrolled.launch_net[at], 0});
      list.push_back({unrolled.capture_net[at], 0});
    };
    Wish wish{pins.at("A_MEN"), {{}, {}}};
    both(enable, wish.choices[0]);
    both(enable, wish.choices[1]);
    if (bist_enable >= 0) both(bist_enable, wish.choices[0]);
    if (select >= 0) both(select, wish.choices[1]);
    wishes.push_back(wish);
    ++closer_macros_;
  }

  const int workers = options_.threads;
  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < workers; ++worker) searches.push_back(std::make_unique<TestSearch>(unrolled.circuit));
  std::vector<Cube> cubes(wishes.size());
  std::vector<char> found(wishes.size(), 0);
  parallel_for(workers, workers, [&](int slot, int) {
    for (size_t item = slot; item < wishes.size(); item += workers)
      for (const auto &choice : wishes[item].choices)
        if (searches[slot]->search_with(-1, choice, options_.conflicts, &cubes[item]) == Outcome::Test) {
          found[item] = 1;
          break;
        }
  });
  for (size_t item = 0; item < wishes.size(); ++item) {
    if (!found[item]) {
      ++unclosable_;
      continue;
    }
    EnableCube cube{wishes[item].item, {}, {}};
    for (const auto &value : cubes[item].inputs) cube.inputs.push_back({free_index_[value.first], value.second});
    for (const auto &value : cubes[item].state) cube.state.push_back({unrolled.flop_of_node[value.first], value.second});
    closers_.push_back(std::move(cube));
  }
  int gates = 0;
  for (const EnableCube &cube : closers_) gates += circuit_.nodes[cube.gate].kind == Kind::ClockGate;
  std::fprintf(stderr, "atpg: %d of %d clock gates and %d of %d macros can be kept shut in both cycles\n", gates,
               closer_gates_, static_cast<int>(closers_.size()) - gates, closer_macros_);
}

// Care bits first, then the values that shut each gate and macro where they agree with those
// set so far, in an order drawn for the pattern; every other bit is drawn at random.
void Generator::fill_transition(Pattern &pattern, std::vector<uint64_t> &care, const Draft &draft,
                                Random &random) const {
  const int inputs = static_cast<int>(network_.free_inputs.size());
  const int flops = static_cast<int>(circuit_.flops.size());
  pattern = random_pattern(network_, random, false);
  pattern.transition = true;
  care.assign((flops + 63) / 64, 0);
  std::vector<int8_t> input_values = draft.inputs, state = draft.state;
  std::vector<int> order(closers_.size());
  std::iota(order.begin(), order.end(), 0);
  for (size_t index = order.size(); index > 1; --index) std::swap(order[index - 1], order[random.next() % index]);
  for (int index : order) {
    const EnableCube &cube = closers_[index];
    bool fits = true;
    for (const auto &value : cube.inputs) fits = fits && (input_values[value.first] < 0 || input_values[value.first] == value.second);
    for (const auto &value : cube.state) fits = fits && (state[value.first] < 0 || state[value.first] == value.second);
    if (!fits) continue;
    for (const auto &value : cube.inputs) input_values[value.first] = static_cast<int8_t>(value.second);
    for (const auto &value : cube.state) state[value.first] = static_cast<int8_t>(value.second);
  }
  for (int input = 0; input < inputs; ++input)
    if (input_values[input] >= 0) pattern.set_input(input, input_values[input]);
  for (int flop = 0; flop < flops; ++flop)
    if (state[flop] >= 0) {
      pattern.set_flop(flop, state[flop]);
      care[flop >> 6] |= 1ull << (flop & 63);
    }
}

// The bits that no fault and no shut gate needs take the value that the launch edge would load
// into them, so that they do not change at the launch edge.
void Generator::hold_fill(std::vector<Pattern> &block, const std::vector<std::vector<uint64_t>> &care) const {
  Frame launch, capture;
  for (int pass = 0; pass < kHoldFillPasses; ++pass) {
    transition_frames(network_, block, 0, block.size(), launch, capture);
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop) {
      if (!network_.on_chain[flop]) continue;
      Value next = launch.next[flop];
      for (size_t bit = 0; bit < block.size(); ++bit) {
        if ((care[bit][flop >> 6] >> (flop & 63)) & 1) continue;
        if (!((known(next) >> bit) & 1)) continue;
        block[bit].set_flop(static_cast<int>(flop), static_cast<int>((next.one >> bit) & 1));
      }
    }
  }
}

std::vector<uint64_t> Generator::simulate_transitions(const Frame &launch, const Frame &capture,
                                                      const std::vector<int> &faults) {
  std::vector<uint64_t> masks(faults.size(), 0);
  const int chunk = 256;
  const int count = static_cast<int>(faults.size());
  parallel_for((count + chunk - 1) / chunk, options_.threads, [&](int item, int worker) {
    FaultSimulator &simulator = *simulators_[worker];
    for (int index = item * chunk; index < std::min(count, (item + 1) * chunk); ++index)
      masks[index] = detect_transition(simulator, circuit_, tfaults_[faults[index]], launch, capture);
  });
  return masks;
}

// First (or, reversed, last) candidate detecting each fault, -1 if none
std::vector<int> Generator::transition_first(const std::vector<Pattern> &candidates, const std::vector<int> &faults,
                                             bool reverse) {
  std::vector<int> first(faults.size(), -1);
  std::vector<int> pending(faults.size());
  std::iota(pending.begin(), pending.end(), 0);
  Frame launch, capture;
  size_t done = 0;
  while (done < candidates.size() && !pending.empty()) {
    size_t width = std::min<size_t>(64, candidates.size() - done);
    size_t start = reverse ? candidates.size() - done - width : done;
    transition_frames(network_, candidates, start, width, launch, capture);
    std::vector<int> ids;
    for (int index : pending) ids.push_back(faults[index]);
    std::vector<uint64_t> masks = simulate_transitions(launch, capture, ids);
    std::vector<int> still;
    for (size_t item = 0; item < pending.size(); ++item) {
      if (masks[item])
        first[pending[item]] = static_cast<int>(start) + (reverse ? 63 - __builtin_clzll(masks[item])
                                                                  : __builtin_ctzll(masks[item]));
      else
        still.push_back(pending[item]);
    }
    pending.swap(still);
    done += width;
  }
  return first;
}

void Generator::transition_phase() {
  Timer timer;
  const Unrolled &unrolled = *unrolled_;
  const int workers = options_.threads;
  const int inputs = static_cast<int>(network_.free_inputs.size());
  const int flops = static_cast<int>(circuit_.flops.size());
  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < workers; ++worker) searches.push_back(std::make_unique<TestSearch>(unrolled.circuit));

  std::vector<int> order;
  std::vector<int> untestable;
  for (size_t index = 0; index < tfaults_.size(); ++index)
    if (tstatus_[index] == Class::Undetected) order.push_back(static_cast<int>(index));
  Random shuffle(mix(options_.seed, 0x7a5e));
  for (size_t index = order.size(); index > 1; --index) std::swap(order[index - 1], order[shuffle.next() % index]);

  int64_t drafts_made = 0;

  // One round: a search for each fault of the batch, the tests merged into patterns first fit,
  // then every fault still open simulated against the new patterns.
  auto round = [&](const std::vector<int> &batch, int64_t limit) {
    std::vector<Outcome> outcomes(batch.size(), Outcome::Aborted);
    std::vector<Cube> cubes(batch.size());
    parallel_for(workers, workers, [&](int slot, int) {
      for (size_t item = slot; item < batch.size(); item += workers)
        outcomes[item] = searches[slot]->search_with(target_[batch[item]], required_[batch[item]], limit,
                                                     &cubes[item]);
    });
    tsearches_ += static_cast<int64_t>(batch.size());

    std::vector<std::vector<std::pair<int, int>>> wanted_inputs(batch.size()), wanted_state(batch.size());
    std::vector<size_t> tested;
    for (size_t item = 0; item < batch.size(); ++item) {
      int fault = batch[item];
      if (outcomes[item] == Outcome::Aborted) {
        tstatus_[fault] = Class::Aborted;
        ++taborted_;
        continue;
      }
      if (outcomes[item] == Outcome::Untestable) {
        tstatus_[fault] = Class::UntestableLoc;
        untestable.push_back(fault);
        continue;
      }
      for (const auto &value : cubes[item].inputs) wanted_inputs[item].push_back({free_index_[value.first], value.second});
      for (const auto &value : cubes[item].state)
        wanted_state[item].push_back({unrolled.flop_of_node[value.first], value.second});
      tested.push_back(item);
    }
    std::stable_sort(tested.begin(), tested.end(), [&](size_t a, size_t b) {
      return wanted_inputs[a].size() + wanted_state[a].size() > wanted_inputs[b].size() + wanted_state[b].size();
    });
    std::vector<Draft> drafts;
    std::vector<int> draft_of(batch.size(), -1);
    for (size_t item : tested) {
      size_t chosen = 0;
      for (; chosen < drafts.size(); ++chosen)
        if (!conflicts(drafts[chosen], wanted_inputs[item], wanted_state[item])) break;
      if (chosen == drafts.size())
        drafts.push_back({std::vector<int8_t>(inputs, -1), std::vector<int8_t>(flops, -1), {}});
      Draft &draft = drafts[chosen];
      for (const auto &value : wanted_inputs[item]) draft.inputs[value.first] = static_cast<int8_t>(value.second);
      for (const auto &value : wanted_state[item]) draft.state[value.first] = static_cast<int8_t>(value.second);
      draft.targets.push_back(static_cast<int>(item));
      draft_of[item] = static_cast<int>(chosen);
    }
    if (drafts.empty()) return;

    std::vector<Pattern> candidates(drafts.size());
    std::vector<std::vector<uint64_t>> care(drafts.size());
    for (size_t index = 0; index < drafts.size(); ++index) {
      Random fill(mix(options_.seed ^ 0x7a5e, static_cast<uint64_t>(drafts_made++)));
      fill_transition(candidates[index], care[index], drafts[index], fill);
    }
    if (options_.hold_fill)
      for (size_t start = 0; start < candidates.size(); start += 64) {
        size_t end = std::min(candidates.size(), start + 64);
        std::vector<Pattern> block(candidates.begin() + start, candidates.begin() + end);
        std::vector<std::vector<uint64_t>> block_care(care.begin() + start, care.begin() + end);
        hold_fill(block, block_care);
        std::copy(block.begin(), block.end(), candidates.begin() + start);
      }

    std::vector<int> open;
    for (size_t index = 0; index < tfaults_.size(); ++index)
      if (tstatus_[index] == Class::Undetected || tstatus_[index] == Class::Aborted) open.push_back(static_cast<int>(index));
    std::vector<int> first = transition_first(candidates, open);
    std::vector<int> kept_index(candidates.size(), -1);
    for (size_t item = 0; item < open.size(); ++item)
      if (first[item] >= 0) kept_index[first[item]] = 0;
    for (size_t index = 0; index < candidates.size(); ++index)
      if (kept_index[index] == 0) {
        kept_index[index] = static_cast<int>(tpatterns_.size());
        tpatterns_.push_back(candidates[index]);
      }
    std::vector<int> position(tfaults_.size(), -1);
    for (size_t item = 0; item < open.size(); ++item) {
      position[open[item]] = static_cast<int>(item);
      if (first[item] >= 0) {
        tstatus_[open[item]] = Class::Detected;
        tfirst_[open[item]] = kept_index[first[item]];
      }
    }
    // Each target must be detected by its own pattern.
    for (size_t item = 0; item < batch.size(); ++item) {
      if (draft_of[item] < 0) continue;
      int fault = batch[item];
      int found = first[position[fault]];
      bool own = found == draft_of[item];
      if (!own) {
        Frame launch, capture;
        transition_frames(network_, candidates, draft_of[item], 1, launch, capture);
        own = detect_transition(*simulators_[0], circuit_, tfaults_[fault], launch, capture) != 0;
      }
      if (!own) {
        ++tmismatch_;
        if (tmismatch_ <= 20)
          std::fprintf(stderr, "atpg: the test found for %s does not detect it in simulation\n",
                       transition_label(circuit_, tfaults_[fault]).c_str());
        if (found < 0) tstatus_[fault] = Class::Aborted;
      }
    }
  };

  size_t cursor = 0;
  while (cursor < order.size()) {
    if (options_.short_run && tsearches_ >= kShortTransitionSearches) break;
    std::vector<int> batch;
    const size_t batch_size =
        trounds_ == 0 || options_.short_run ? kTransitionBatch : kTransitionBatch * kTransitionBatchGrowth;
    while (cursor < order.size() && batch.size() < batch_size) {
      int fault = order[cursor++];
      if (tstatus_[fault] == Class::Undetected) batch.push_back(fault);
    }
    if (batch.empty()) break;
    ++trounds_;

    round(batch, options_.conflicts);
    if (trounds_ % 2 == 1)
      std::fprintf(stderr, "atpg: transition round %d, %lld searches, %zu patterns, %zd detected\n", trounds_,
                   static_cast<long long>(tsearches_), tpatterns_.size(),
                   std::count(tstatus_.begin(), tstatus_.end(), Class::Detected));
  }
  // A fault whose search ran out of conflicts gets one more with a larger limit.
  if (!options_.short_run) {
    std::vector<int> retry;
    for (size_t index = 0; index < tfaults_.size(); ++index)
      if (tstatus_[index] == Class::Aborted) {
        tstatus_[index] = Class::Undetected;
        retry.push_back(static_cast<int>(index));
      }
    taborted_ = 0;
    if (!retry.empty()) {
      ++trounds_;
      round(retry, options_.conflicts * kRetryConflictFactor);
      std::fprintf(stderr, "atpg: %zu aborted faults searched again, %d aborted again\n", retry.size(), taborted_);
    }
  }
  for (size_t index = 0; index < tfaults_.size(); ++index)
    if (tstatus_[index] == Class::Undetected) tstatus_[index] = Class::NotDetected;
  classify_transition_untestable(untestable);
  std::fprintf(stderr, "atpg: transition test, %d rounds, %lld searches, %zu patterns, %d aborted\n", trounds_,
               static_cast<long long>(tsearches_), tpatterns_.size(), taborted_);
  phase("transition", timer.seconds());
}

// A fault with no test of the two cycles is redundant if its stuck-at fault has no test in one
// cycle with every held pin free and the macros open, and it needs the macros if only opening
// them gives that one-cycle fault a test. Clock-network faults stay with the method.
void Generator::classify_transition_untestable(const std::vector<int> &faults) {
  const int workers = options_.threads;
  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < workers; ++worker) searches.push_back(std::make_unique<TestSearch>(*stuck_view_));
  std::vector<Class> found(faults.size(), Class::UntestableLoc);
  parallel_for(workers, workers, [&](int slot, int) {
    for (size_t item = slot; item < faults.size(); item += workers) {
      int fault = faults[item];
      if (tfaults_[fault].clock) continue;
      TestSearch &search = *searches[slot];
      Outcome relaxed = search.search(fault, Search::Relaxed, options_.conflicts, nullptr);
      if (relaxed == Outcome::Untestable) {
        found[item] = Class::Redundant;
        continue;
      }
      if (search.search(fault, Search::Constrained, options_.conflicts, nullptr) != Outcome::Untestable) continue;
      if (search.search(fault, Search::MacrosOpen, options_.conflicts, nullptr) == Outcome::Test)
        found[item] = Class::UntestableMacro;
    }
  });
  for (size_t item = 0; item < faults.size(); ++item) tstatus_[faults[item]] = found[item];
}

// The patterns in reverse order keep the last that detects each fault, then the first detecting
// pattern of every fault in the final order and the expected unloads.
void Generator::transition_final() {
  Timer timer;
  tbefore_compaction_ = static_cast<int>(tpatterns_.size());
  std::vector<int> detected;
  for (size_t index = 0; index < tfaults_.size(); ++index)
    if (tstatus_[index] == Class::Detected) detected.push_back(static_cast<int>(index));
  if (!tpatterns_.empty()) {
    std::vector<int> last = transition_first(tpatterns_, detected, true);
    std::vector<char> keep(tpatterns_.size(), 0);
    for (size_t item = 0; item < detected.size(); ++item) {
      if (last[item] < 0)
        throw std::runtime_error(transition_label(circuit_, tfaults_[detected[item]]) +
                                 " is not detected by the transition patterns");
      keep[last[item]] = 1;
    }
    std::vector<Pattern> kept;
    for (size_t index = 0; index < tpatterns_.size(); ++index)
      if (keep[index]) kept.push_back(std::move(tpatterns_[index]));
    tpatterns_.swap(kept);
  }

  std::vector<int> every(tfaults_.size());
  std::iota(every.begin(), every.end(), 0);
  std::vector<int> first = transition_first(tpatterns_, every);
  for (size_t index = 0; index < tfaults_.size(); ++index) {
    Class &value = tstatus_[index];
    tfirst_[index] = first[index];
    if (first[index] >= 0) {
      if (value == Class::Unused || value == Class::Tied || value == Class::Blocked)
        throw std::logic_error(transition_label(circuit_, tfaults_[index]) + " was found " + class_name(value) +
                               " but a pattern detects it");
      if (value != Class::Detected) {
        ++tcontradicted_;
        std::fprintf(stderr, "atpg: %s was found %s but a pattern detects it\n",
                     transition_label(circuit_, tfaults_[index]).c_str(), class_name(value));
      }
      value = Class::Detected;
    } else if (value == Class::Detected) {
      throw std::runtime_error(transition_label(circuit_, tfaults_[index]) + " was lost from the transition patterns");
    }
  }
  tresponses_.assign(tpatterns_.size(), Response());
  Frame launch, capture;
  for (size_t start = 0; start < tpatterns_.size(); start += 64) {
    size_t width = std::min<size_t>(64, tpatterns_.size() - start);
    transition_frames(network_, tpatterns_, start, width, launch, capture);
    for (size_t bit = 0; bit < width; ++bit) tresponses_[start + bit] = response_of(network_, capture, static_cast<int>(bit));
  }
  std::fprintf(stderr, "atpg: transition compaction kept %zu of %d patterns\n", tpatterns_.size(), tbefore_compaction_);
  int64_t all[2] = {0, 0}, out[2] = {0, 0}, found[2] = {0, 0};
  for (size_t index = 0; index < tfaults_.size(); ++index) {
    const int64_t weights[2] = {1, tfaults_[index].equivalents};
    Class value = tstatus_[index];
    for (int kind = 0; kind < 2; ++kind) {
      all[kind] += weights[kind];
      if (value == Class::Unused || value == Class::Tied || value == Class::Blocked || value == Class::Redundant)
        out[kind] += weights[kind];
      if (value == Class::Detected) found[kind] += weights[kind];
    }
  }
  std::fprintf(stderr, "atpg: transition test coverage %.2f%% collapsed, %.2f%% uncollapsed\n",
               100.0 * found[0] / std::max<int64_t>(1, all[0] - out[0]),
               100.0 * found[1] / std::max<int64_t>(1, all[1] - out[1]));
  phase("transition_final", timer.seconds());
}

// Stuck-at faults of the capture model that the transition patterns detect, the fault present
// in both cycles, are not searched again.
void Generator::credit_stuck_at() {
  Timer timer;
  by_transition_.assign(circuit_.faults.size(), 0);
  std::vector<int> pending = faults_with(Class::Undetected);
  Frame launch, capture;
  for (size_t start = 0; start < tpatterns_.size() && !pending.empty(); start += 64) {
    size_t width = std::min<size_t>(64, tpatterns_.size() - start);
    transition_frames(network_, tpatterns_, start, width, launch, capture);
    std::vector<uint64_t> masks(pending.size(), 0);
    const int chunk = 256;
    const int count = static_cast<int>(pending.size());
    parallel_for((count + chunk - 1) / chunk, options_.threads, [&](int item, int worker) {
      for (int index = item * chunk; index < std::min(count, (item + 1) * chunk); ++index)
        masks[index] = simulators_[worker]->detect_two(circuit_.faults[pending[index]], launch, capture, true, true);
    });
    std::vector<int> still;
    for (size_t item = 0; item < pending.size(); ++item) {
      if (!masks[item]) {
        still.push_back(pending[item]);
        continue;
      }
      status_[pending[item]] = Class::Detected;
      first_[pending[item]] = static_cast<int>(start) + __builtin_ctzll(masks[item]);
      by_transition_[pending[item]] = 1;
      ++stuck_by_transition_;
    }
    pending.swap(still);
  }
  std::fprintf(stderr, "atpg: the transition patterns detect %d stuck-at faults\n", stuck_by_transition_);
  phase("stuck_at_credit", timer.seconds());
}

// The transition patterns go before the stuck-at patterns; the chain test comes later.
void Generator::join_pattern_sets() {
  const int offset = static_cast<int>(tpatterns_.size());
  for (size_t index = 0; index < first_.size(); ++index)
    if (!shift_[index] && first_[index] >= 0 && !by_transition_[index]) first_[index] += offset;
  patterns_.insert(patterns_.begin(), tpatterns_.begin(), tpatterns_.end());
  responses_.insert(responses_.begin(), tresponses_.begin(), tresponses_.end());
}

std::string Generator::transition_faults_text() const {
  std::ostringstream text;
  text << "recon-transition-faults 1\n";
  for (size_t index = 0; index < tfaults_.size(); ++index) {
    Class value = tstatus_[index];
    if (value == Class::Undetected) throw std::logic_error("transition fault " + std::to_string(index) + " left unclassified");
    if ((value == Class::Detected) != (tfirst_[index] >= 0))
      throw std::logic_error("transition fault " + std::to_string(index) + " has a class that disagrees with its pattern");
    text << "fault " << index << " " << class_name(value) << " " << (tfirst_[index] >= 0 ? tfirst_[index] + 1 : -1)
         << " " << tfaults_[index].equivalents << "\n";
  }
  text << "end\n";
  return text.str();
}

// Gates open, macros enabled and flops changed at each edge of each transition pattern, where
// an unknown value counts as the costly one.
std::string Generator::activity_text() const {
  std::vector<int> gates;
  std::map<std::string, std::map<std::string, int>> macro_pins;
  for (size_t node = 0; node < circuit_.nodes.size(); ++node) {
    const Node &item = circuit_.nodes[node];
    if (item.kind == Kind::ClockGate) gates.push_back(static_cast<int>(node));
    if (item.kind == Kind::MacroIn) macro_pins[item.instance][item.pin] = item.inputs[0];
  }

  // flops behind no clock gate, their clock traced back through buffers and clock muxes
  std::function<bool(int, int)> gated = [&](int net, int depth) {
    int driver = circuit_.driver[net];
    if (driver < 0 || depth > 64) return false;
    if (circuit_.nodes[driver].kind == Kind::ClockGate) return true;
    if (circuit_.nodes[driver].kind != Kind::Gate) return false;
    const int *inputs = network_.inputs_of(driver);
    Shape shape = network_.shapes[driver];
    if (shape == Shape::Buffer) return gated(inputs[0], depth + 1);
    if (is_clock_mux(circuit_.types[circuit_.nodes[driver].type]))
      return gated(inputs[0], depth + 1) || gated(inputs[1], depth + 1);
    return false;
  };
  int free = 0;
  for (int node : circuit_.flops) free += !gated(circuit_.nodes[node].inputs[FlopClk], 0);

  std::ostringstream text;
  text << "recon-transition-activity 1\n"
       << "# written by dft/atpg from " << options_.model << "\n"
       << "# edge: pattern index in the pattern file and the edge; gates: clock gates whose enable may be 1\n"
       << "# at that edge (an unknown enable counts as open); macros: macros whose memory enable may be active\n"
       << "# (A_BIST_EN ? A_BIST_MEN : A_MEN, unknown counts as active); changed: flip-flops whose Q may change\n"
       << "# at that edge (an unknown value counts as a change)\n"
       << "free " << free << "\n";
  Frame frames[2];
  for (size_t start = 0; start < tpatterns_.size(); start += 64) {
    size_t width = std::min<size_t>(64, tpatterns_.size() - start);
    transition_frames(network_, tpatterns_, start, width, frames[0], frames[1]);
    std::vector<std::string> lines[2];
    for (int edge = 0; edge < 2; ++edge) {
      const Frame &frame = frames[edge];
      std::vector<std::string> gate_names(width), macro_names(width);
      std::vector<int> changed(width, 0);
      for (size_t flop = 0; flop < circuit_.flops.size(); ++flop) {
        Value now = frame.nets[circuit_.nodes[circuit_.flops[flop]].output], next = frame.next[flop];
        uint64_t change = ~(known(now) & known(next) & ~(now.one ^ next.one));
        for (size_t bit = 0; bit < width; ++bit) changed[bit] += (change >> bit) & 1;
      }
      for (int gate : gates) {
        const int *inputs = network_.inputs_of(gate);
        uint64_t open = value_or(frame.nets[inputs[GateEnable]], frame.nets[inputs[GateSce]]).one;
        for (size_t bit = 0; bit < width; ++bit)
          if ((open >> bit) & 1) gate_names[bit] += (gate_names[bit].empty() ? "" : ",") + circuit_.nodes[gate].instance;
      }
      for (const auto &macro : macro_pins) {
        const auto &pins = macro.second;
        if (!pins.count("A_MEN")) continue;
        Value enable = frame.nets[pins.at("A_MEN")];
        if (pins.count("A_BIST_EN") && pins.count("A_BIST_MEN"))
          enable = value_mux(frame.nets[pins.at("A_BIST_EN")], frame.nets[pins.at("A_BIST_MEN")], enable);
        for (size_t bit = 0; bit < width; ++bit)
          if ((enable.one >> bit) & 1) macro_names[bit] += (macro_names[bit].empty() ? "" : ",") + macro.first;
      }
      for (size_t bit = 0; bit < width; ++bit)
        lines[edge].push_back("edge " + std::to_string(start + bit + 1) + (edge ? " capture" : " launch") + " gates " +
                              (gate_names[bit].empty() ? "-" : gate_names[bit]) + " macros " +
                              (macro_names[bit].empty() ? "-" : macro_names[bit]) + " changed " +
                              std::to_string(changed[bit]));
    }
    for (size_t bit = 0; bit < width; ++bit) text << lines[0][bit] << "\n" << lines[1][bit] << "\n";
  }
  text << "end\n";
  return text.str();
}

void Generator::run(double read_seconds) {
  Timer total;
  times_.push_back({"read", read_seconds});
  classify_shift();
  by_transition_.assign(circuit_.faults.size(), 0);
  if (transition()) {
    transition_setup();
    transition_phase();
    transition_final();
    write_or_fail(options_.transition_faults, transition_faults_text());
    write_or_fail(options_.activity, activity_text());
    credit_stuck_at();
  }
  find_enables();
  random_phase();
  deterministic_phase();
  compact();
  final_pass();

  int64_t bound = 10 + searches_ / 1000;
  int64_t transition_bound = 10 + tsearches_ / 1000;
  if (tmismatch_ + tcontradicted_ > transition_bound)
    throw std::runtime_error("simulation contradicts " + std::to_string(tmismatch_ + tcontradicted_) +
                             " transition search results, more than the limit of " + std::to_string(transition_bound));
  if (sim_mismatch_ + contradicted_ > bound)
    throw std::runtime_error("simulation contradicts " + std::to_string(sim_mismatch_ + contradicted_) +
                             " search results, more than the limit of " + std::to_string(bound));

  join_pattern_sets();
  add_chain_test();
  shift_faults();
  write_outputs(read_seconds + total.seconds());
  std::fprintf(stderr, "atpg: %zu patterns written, %.1f s in all\n", patterns_.size(), read_seconds + total.seconds());
}

int to_number(const std::string &option, const std::string &text) {
  size_t used = 0;
  long long value = 0;
  try {
    value = std::stoll(text, &used);
  } catch (const std::exception &) {
    used = 0;
  }
  if (used == 0 || used != text.size() || value < 0) throw std::runtime_error(option + " needs a number, not '" + text + "'");
  return static_cast<int>(std::min<long long>(value, 1ll << 30));
}

Options parse(int argc, char **argv) {
  Options options;
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= argc) throw std::runtime_error(option + " needs a value");
      return argv[++index];
    };
    if (option == "--model") options.model = value();
    else if (option == "--patterns") options.patterns = value();
    else if (option == "--faults") options.faults = value();
    else if (option == "--summary") options.summary = value();
    else if (option == "--threads") options.threads = to_number(option, value());
    else if (option == "--seed") options.seed = static_cast<uint64_t>(to_number(option, value()));
    else if (option == "--random-blocks") options.random_blocks = to_number(option, value());
    else if (option == "--conflicts") options.conflicts = to_number(option, value());
    else if (option == "--shift-patterns") options.shift_patterns = to_number(option, value());
    else if (option == "--short") options.short_run = true;
    else if (option == "--self-check") options.self_check = true;
    else if (option == "--transition-faults") options.transition_faults = value();
    else if (option == "--activity") options.activity = value();
    else if (option == "--random-fill") options.hold_fill = false;
    else throw std::runtime_error("unknown option " + option);
  }
  if (options.model.empty()) throw std::runtime_error("--model is required");
  if (!options.self_check && (options.patterns.empty() || options.faults.empty() || options.summary.empty()))
    throw std::runtime_error("--patterns, --faults and --summary are required");
  if (options.self_check && options.faults.empty() != options.patterns.empty())
    throw std::runtime_error("--self-check reads --faults and --patterns together");
  if (options.threads < 1 || options.threads > 64) throw std::runtime_error("--threads must be 1 to 64");
  if (!options.self_check && options.transition_faults.empty() != options.activity.empty())
    throw std::runtime_error("--transition-faults and --activity go together");
  return options;
}

}  // namespace
}  // namespace atpg

int main(int argc, char **argv) {
  using namespace atpg;
  try {
    Options options = parse(argc, argv);
    Timer timer;
    Circuit circuit = read_model(options.model);
    Network network(circuit);
    std::fprintf(stderr, "atpg: %zu nodes, %zu gates in %d levels, %zu flops, %zu chains, %zu faults, read in %.1f s\n",
                 circuit.nodes.size(), network.order.size(), network.depth, circuit.flops.size(),
                 circuit.chains.size(), circuit.faults.size(), timer.seconds());
    if (options.self_check) {
      int failures = options.faults.empty() ? self_check(network, options.seed, options.threads)
                                            : check_classes(network, options.faults, options.patterns,
                                                            options.transition_faults);
      if (failures) {
        std::fprintf(stderr, "atpg: self-check FAILED with %d disagreements\n", failures);
        return 1;
      }
      std::fprintf(stderr, "atpg: self-check passed\n");
      return 0;
    }
    Generator generator(circuit, network, options);
    generator.run(timer.seconds());
  } catch (const std::exception &error) {
    std::fprintf(stderr, "atpg: error: %s\n", error.what());
    return 1;
  }
  return 0;
}
