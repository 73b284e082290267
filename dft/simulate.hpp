// Three-valued, 64-wide simulation of the test model
#pragma once

#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "circuit.hpp"

namespace atpg {

// Bit i of zero and one says whether pattern (or machine) i may be 0 and may be 1, so X has
// both set. Both clear never occurs.
struct Value {
  uint64_t zero;
  uint64_t one;
};

inline constexpr Value kZero{~0ull, 0};
inline constexpr Value kOne{0, ~0ull};
inline constexpr Value kUnknown{~0ull, ~0ull};

inline Value constant(int value) { return value == 0 ? kZero : value == 1 ? kOne : kUnknown; }
inline uint64_t known(Value value) { return value.zero ^ value.one; }
inline bool same(Value a, Value b) { return a.zero == b.zero && a.one == b.one; }

// Patterns in which both values are known and opposite
inline uint64_t differs(Value good, Value faulty) {
  return known(good) & known(faulty) & (good.one ^ faulty.one);
}

inline Value value_and(Value a, Value b) { return {a.zero | b.zero, a.one & b.one}; }
inline Value value_or(Value a, Value b) { return {a.zero & b.zero, a.one | b.one}; }
inline Value value_not(Value a) { return {a.one, a.zero}; }
inline Value value_xor(Value a, Value b) {
  return {(a.zero & b.zero) | (a.one & b.one), (a.zero & b.one) | (a.one & b.zero)};
}

// select ? when_one : when_zero, with the two merged where select is X
inline Value value_mux(Value select, Value when_one, Value when_zero) {
  return {(select.one & when_one.zero) | (select.zero & when_zero.zero),
          (select.one & when_one.one) | (select.zero & when_zero.one)};
}

// Bits of mask take the forced value
inline Value force(Value value, uint64_t mask, int forced) {
  return forced ? Value{value.zero & ~mask, value.one | mask} : Value{value.zero | mask, value.one & ~mask};
}

inline Value clock_gate(Value gate, Value scan_enable, Value clock) {
  return value_and(clock, value_or(gate, scan_enable));
}

inline Value next_state(Value d, Value scd, Value sce, Value clk, Value reset_b, Value q) {
  return value_mux(reset_b, value_mux(clk, value_mux(sce, scd, d), q), kZero);
}

Value evaluate_type(const CellType &type, const Value *inputs);

// Common cell functions get their own code; the rest run their postfix program.
enum class Shape : uint8_t {
  Program, Zero, One, Buffer, Inverter, And2, Nand2, Or2, Nor2, Xor2, Xnor2, And3, Nand3, Nor3,
  A21o, A21oi, O21ai, A22oi, Nand2b, Nor2b, Mux2, ClockGate
};

Shape shape_of(const CellType &type);

template <class Input>
inline Value evaluate_shape(Shape shape, const CellType &type, Input in) {
  switch (shape) {
    case Shape::Zero: return kZero;
    case Shape::One: return kOne;
    case Shape::Buffer: return in(0);
    case Shape::Inverter: return value_not(in(0));
    case Shape::And2: return value_and(in(0), in(1));
    case Shape::Nand2: return value_not(value_and(in(0), in(1)));
    case Shape::Or2: return value_or(in(0), in(1));
    case Shape::Nor2: return value_not(value_or(in(0), in(1)));
    case Shape::Xor2: return value_xor(in(0), in(1));
    case Shape::Xnor2: return value_not(value_xor(in(0), in(1)));
    case Shape::And3: return value_and(value_and(in(0), in(1)), in(2));
    case Shape::Nand3: return value_not(value_and(value_and(in(0), in(1)), in(2)));
    case Shape::Nor3: return value_not(value_or(value_or(in(0), in(1)), in(2)));
    case Shape::A21o: return value_or(value_and(in(0), in(1)), in(2));
    case Shape::A21oi: return value_not(value_or(value_and(in(0), in(1)), in(2)));
    case Shape::O21ai: return value_not(value_and(value_or(in(0), in(1)), in(2)));
    case Shape::A22oi: return value_not(value_or(value_and(in(0), in(1)), value_and(in(2), in(3))));
    case Shape::Nand2b: return value_not(value_and(value_not(in(0)), in(1)));
    case Shape::Nor2b: return value_not(value_or(in(0), value_not(in(1))));
    case Shape::Mux2: {
      Value select = in(2);
      return value_or(value_and(value_not(select), in(0)), value_and(select, in(1)));
    }
    case Shape::ClockGate: return clock_gate(in(GateEnable), in(GateSce), in(GateClk));
    case Shape::Program: break;
  }
  Value values[16];
  for (size_t pin = 0; pin < type.pins.size(); ++pin) values[pin] = in(static_cast<int>(pin));
  return evaluate_type(type, values);
}

enum class Cycle { Capture, Reset, Shift, Start };

// Value of a held input in a cycle; scan_in is X in shift (the data) and free inputs are 0
// outside capture and reset.
Value role_value(Role role, Cycle cycle);

// Levelized view of a circuit with the lookups the simulators need
struct Network {
  explicit Network(const Circuit &circuit);

  const Circuit &circuit;
  std::vector<int> order;         // gates and clock gates, each after its drivers
  std::vector<int> level;         // by node, 0 for sources and sinks
  int depth = 0;
  std::vector<int> input_offset;  // node inputs, flattened
  std::vector<int> input_nets;
  std::vector<Shape> shapes;      // by node, for gates and clock gates
  std::vector<int> output_net;    // by node, -1 for macro inputs
  std::vector<const CellType *> cell_type;  // by node, an empty type but for gates
  std::vector<int> fanout_offset; // nodes reading each net, each once
  std::vector<int> fanout_nodes;
  std::vector<int> flop_index;    // by node, -1 if not a flop
  std::vector<char> on_chain;     // by flop index
  std::vector<int> free_inputs;   // input port indices
  std::vector<int> strobed_outputs;  // output port indices compared at the capture strobe
  std::vector<char> strobed_net;  // by net
  std::vector<int> scan_in_port;  // by chain, input port index
  std::vector<int> scan_out_port; // by chain, output port index

  int nets() const { return static_cast<int>(circuit.net_names.size()); }
  const int *inputs_of(int node) const { return input_nets.data() + input_offset[node]; }
  int input_count(int node) const { return input_offset[node + 1] - input_offset[node]; }
};

// Good machine values of one cycle for up to 64 patterns
struct Frame {
  Cycle cycle = Cycle::Capture;
  bool strobe = true;             // outputs compared in a capture frame
  uint64_t valid = ~0ull;
  std::vector<Value> nets;
  std::vector<Value> next;        // by flop index
};

// Sets every source net: inputs by role (free ones from free_values, by free input), flop Q
// from state (by flop index), macro outputs X, constants.
void set_sources(const Network &network, Cycle cycle, const std::vector<Value> &free_values,
                 const std::vector<Value> &state, Frame &frame);

// Evaluates gates and clock gates in order, then every flop's next state.
void evaluate_frame(const Network &network, Frame &frame);

inline Value evaluate_node(const Network &network, int node, const Value *nets) {
  const int *inputs = network.inputs_of(node);
  return evaluate_shape(network.shapes[node], *network.cell_type[node], [&](int pin) { return nets[inputs[pin]]; });
}

// The same with the input values given
inline Value evaluate_inputs(const Network &network, int node, const Value *values) {
  return evaluate_shape(network.shapes[node], *network.cell_type[node], [&](int pin) { return values[pin]; });
}

// Single-fault propagation against a good frame; one object per thread.
class FaultSimulator {
 public:
  explicit FaultSimulator(const Network &network);

  // Patterns of the frame that detect the fault at a strobed output (capture frames only)
  // or at the next state of a flop on a chain.
  uint64_t detect(const Fault &fault, const Frame &frame);

  // Whether the fault turns a known value at a shift sink into anything else, with a frame
  // of the shift cycle. D and GATE pins count as sinks where the cell's SCE is not 1.
  bool changes_shift_sink(const Fault &fault, const Frame &frame);

  // Values the listed (node, input) pins see with the fault in place
  std::vector<Value> pin_values(const Fault &fault, const Frame &frame, const std::vector<std::pair<int, int>> &pins);

  // Two clock cycles without a strobe: the fault acts in the frames marked, and the state that
  // the first loads feeds the second, whose frame must hold the good state that the first
  // loads. Patterns in which a chain flop differs after the second cycle.
  uint64_t detect_two(const Fault &fault, const Frame &first, const Frame &second, bool in_first, bool in_second);

 private:
  bool inject(const Fault &fault, const Frame &frame);
  void propagate(const Fault &fault, const Frame &frame);
  void propagate_from(const Fault &fault, const Frame &frame, const std::vector<std::pair<int, Value>> &states);
  Value next_of(const Fault &fault, int node, const Frame &frame, Value state) const;
  Value faulty(int net, const Frame &frame) const {
    return stamp_[net] == generation_ ? values_[net] : frame.nets[net];
  }
  Value pin_value(const Fault &fault, int node, int pin, const Frame &frame) const;
  void set(int net, Value value);

  const Network &network_;
  std::vector<Value> values_;
  std::vector<uint32_t> stamp_;
  std::vector<uint32_t> queued_;
  uint32_t generation_ = 0;
  std::vector<std::vector<int>> buckets_;
  int lowest_ = 0;
  int highest_ = -1;
  std::vector<int> visited_;      // gates, clock gates and flops reached
  std::vector<int> changed_nets_;
};

}  // namespace atpg
