// Test model of a full-scan netlist, as the front end writes it
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

enum class Role { Free, Hold0, Hold1, Clock, Reset, ScanEnable, ScanIn };

enum class Op : uint8_t { Input, Zero, One, And, Or, Xor, Not };

struct Instruction {
  Op op;
  uint8_t input;
};

struct CellType {
  std::string name;
  std::vector<std::string> pins;
  std::vector<Instruction> program;
};

enum class Kind { Gate, Flop, ClockGate, MacroOut, MacroIn, Const };

// flop inputs
enum FlopPin { FlopD = 0, FlopScd = 1, FlopSce = 2, FlopClk = 3, FlopResetB = 4 };
// clock gate inputs
enum GatePin { GateEnable = 0, GateSce = 1, GateClk = 2 };

struct Node {
  Kind kind;
  int type = -1;             // cell type of a gate
  std::string cell;          // library cell of a flop or clock gate
  std::string instance;
  std::string pin;           // macro pin
  int output = -1;           // driven net, -1 for macro_in
  std::vector<int> inputs;   // read nets
  int value = 0;             // const node
};

struct Port {
  std::string name;
  int net;
  Role role;
};

struct Link {
  int flop;                  // node
  int load_invert;
  int unload_invert;
};

struct Chain {
  int length;
  std::string scan_in;
  std::string scan_out;
  std::vector<Link> links;   // by position, 0 nearest scan_in
};

struct Fault {
  int node;
  int pin;                   // -1 output, else input index
  int value;
  int equivalents;
};

struct Circuit {
  std::vector<std::string> net_names;
  std::vector<CellType> types;
  std::vector<Port> inputs;
  std::vector<Port> outputs;   // role unused
  std::vector<Node> nodes;
  std::vector<Chain> chains;
  std::vector<Fault> faults;

  // derived by read_model
  std::vector<int> driver;                // node driving each net, -1 for an input port
  std::vector<int> input_port_of_net;     // port index for nets driven by an input, else -1
  std::vector<std::vector<std::pair<int, int>>> loads;  // (node, input index) reading each net
  std::vector<int> flops;                 // flop nodes
  std::vector<int> chain_of_flop;         // by node, -1 if not a flop on a chain
  std::vector<int> position_of_flop;      // by node

  std::string fault_label(const Fault &fault) const;
  std::string pin_name(int node, int pin) const;
};

// Throws std::runtime_error naming the line on anything it cannot read.
Circuit read_model(const std::string &path);

// Drivers, loads, flops and chain positions of a circuit built in memory; path names it in errors.
void derive(Circuit &circuit, const std::string &path);

}  // namespace atpg
