#include "circuit.hpp"

#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

std::vector<std::string> split(const std::string &line) {
  std::vector<std::string> fields;
  std::istringstream stream(line);
  std::string field;
  while (stream >> field) fields.push_back(field);
  return fields;
}

int to_int(const std::string &text) {
  size_t used = 0;
  int value = std::stoi(text, &used);
  if (used != text.size()) throw std::invalid_argument(text);
  return value;
}

Role to_role(const std::string &text) {
  static const std::map<std::string, Role> roles = {
      {"free", Role::Free},   {"hold0", Role::Hold0}, {"hold1", Role::Hold1},
      {"clock", Role::Clock}, {"reset", Role::Reset}, {"scan_enable", Role::ScanEnable},
      {"scan_in", Role::ScanIn}};
  auto found = roles.find(text);
  if (found == roles.end()) throw std::invalid_argument("role " + text);
  return found->second;
}

std::vector<Instruction> to_program(const std::vector<std::string> &tokens, size_t first,
                                    int inputs) {
  std::vector<Instruction> program;
  int depth = 0;
  for (size_t index = first; index < tokens.size(); ++index) {
    const std::string &token = tokens[index];
    if (token == "&" || token == "|" || token == "^") {
      if (depth < 2) throw std::invalid_argument("stack underflow at " + token);
      program.push_back({token == "&" ? Op::And : token == "|" ? Op::Or : Op::Xor, 0});
      --depth;
    } else if (token == "~") {
      if (depth < 1) throw std::invalid_argument("stack underflow at ~");
      program.push_back({Op::Not, 0});
    } else if (token == "0" || token == "1") {
      program.push_back({token == "0" ? Op::Zero : Op::One, 0});
      ++depth;
    } else if (token.size() > 1 && token[0] == 'i') {
      int input = to_int(token.substr(1));
      if (input < 0 || input >= inputs) throw std::invalid_argument("input " + token);
      program.push_back({Op::Input, static_cast<uint8_t>(input)});
      ++depth;
    } else {
      throw std::invalid_argument("token " + token);
    }
  }
  if (depth != 1) throw std::invalid_argument("program leaves " + std::to_string(depth) + " values");
  return program;
}

}  // namespace

std::string Circuit::pin_name(int node_index, int pin) const {
  static const char *flop_pins[] = {"D", "SCD", "SCE", "CLK", "RESET_B"};
  static const char *gate_pins[] = {"GATE", "SCE", "CLK"};
  const Node &node = nodes[node_index];
  switch (node.kind) {
    case Kind::Gate:
      return pin < 0 ? "out" : types[node.type].pins[pin];
    case Kind::Flop:
      return pin < 0 ? "Q" : flop_pins[pin];
    case Kind::ClockGate:
      return pin < 0 ? "GCLK" : gate_pins[pin];
    case Kind::MacroOut:
    case Kind::MacroIn:
      return node.pin;
    case Kind::Const:
      return "const";
  }
  return "?";
}

std::string Circuit::fault_label(const Fault &fault) const {
  return nodes[fault.node].instance + "/" + pin_name(fault.node, fault.pin) + " sa" +
         std::to_string(fault.value);
}

Circuit read_model(const std::string &path) {
  std::ifstream stream(path);
  if (!stream) throw std::runtime_error(path + ": can't open");
  Circuit circuit;
  std::string line;
  int number = 0;
  bool header = false;
  bool ended = false;
  int net_count = -1;
  auto net = [&](const std::string &text) {
    int id = to_int(text);
    if (id < 0 || id >= net_count) throw std::invalid_argument("net " + text);
    return id;
  };

  while (std::getline(stream, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::vector<std::string> fields = split(line);
    if (fields.empty()) continue;
    try {
      if (ended) throw std::invalid_argument("text after end");
      const std::string &key = fields[0];
      if (!header) {
        if (fields.size() != 2 || key != "recon-test-model" || fields[1] != "1")
          throw std::invalid_argument("not a test model");
        header = true;
      } else if (key == "nets" && fields.size() == 2 && net_count < 0) {
        net_count = to_int(fields[1]);
        circuit.net_names.assign(net_count, "");
      } else if (key == "net" && fields.size() == 3) {
        int id = net(fields[1]);
        if (!circuit.net_names[id].empty()) throw std::invalid_argument("net named twice");
        circuit.net_names[id] = fields[2];
      } else if (key == "type" && fields.size() >= 5) {
        if (to_int(fields[1]) != static_cast<int>(circuit.types.size()))
          throw std::invalid_argument("type out of order");
        CellType type;
        type.name = fields[2];
        int inputs = to_int(fields[3]);
        if (fields.size() < static_cast<size_t>(inputs) + 6 || fields[4 + inputs] != ":")
          throw std::invalid_argument("type pins");
        for (int pin = 0; pin < inputs; ++pin) type.pins.push_back(fields[4 + pin]);
        type.program = to_program(fields, 5 + inputs, inputs);
        circuit.types.push_back(type);
      } else if (key == "input" && fields.size() == 4) {
        circuit.inputs.push_back({fields[2], net(fields[1]), to_role(fields[3])});
      } else if (key == "output" && fields.size() == 3) {
        circuit.outputs.push_back({fields[2], net(fields[1]), Role::Free});
      } else if (key == "node" && fields.size() >= 4) {
        if (to_int(fields[1]) != static_cast<int>(circuit.nodes.size()))
          throw std::invalid_argument("node out of order");
        Node node;
        const std::string &kind = fields[2];
        if (kind == "gate" && fields.size() >= 6) {
          node.kind = Kind::Gate;
          node.type = to_int(fields[3]);
          if (node.type < 0 || node.type >= static_cast<int>(circuit.types.size()))
            throw std::invalid_argument("type");
          node.instance = fields[4];
          node.output = net(fields[5]);
          for (size_t index = 6; index < fields.size(); ++index) node.inputs.push_back(net(fields[index]));
          if (node.inputs.size() != circuit.types[node.type].pins.size())
            throw std::invalid_argument("gate pin count");
        } else if (kind == "flop" && fields.size() == 11) {
          node.kind = Kind::Flop;
          node.cell = fields[3];
          node.instance = fields[4];
          node.output = net(fields[5]);
          for (size_t index = 6; index < 11; ++index) node.inputs.push_back(net(fields[index]));
        } else if (kind == "clockgate" && fields.size() == 9) {
          node.kind = Kind::ClockGate;
          node.cell = fields[3];
          node.instance = fields[4];
          node.output = net(fields[5]);
          for (size_t index = 6; index < 9; ++index) node.inputs.push_back(net(fields[index]));
        } else if ((kind == "macro_out" || kind == "macro_in") && fields.size() == 6) {
          node.kind = kind == "macro_out" ? Kind::MacroOut : Kind::MacroIn;
          node.instance = fields[3];
          node.pin = fields[4];
          if (node.kind == Kind::MacroOut)
            node.output = net(fields[5]);
          else
            node.inputs.push_back(net(fields[5]));
        } else if (kind == "const" && fields.size() == 5) {
          node.kind = Kind::Const;
          node.value = to_int(fields[3]);
          if (node.value != 0 && node.value != 1) throw std::invalid_argument("const value");
          node.instance = "const";
          node.output = net(fields[4]);
        } else {
          throw std::invalid_argument("node kind or field count");
        }
        circuit.nodes.push_back(node);
      } else if (key == "chain" && fields.size() == 5) {
        if (to_int(fields[1]) != static_cast<int>(circuit.chains.size()))
          throw std::invalid_argument("chain out of order");
        circuit.chains.push_back({to_int(fields[2]), fields[3], fields[4], {}});
      } else if (key == "link" && fields.size() == 6) {
        int chain = to_int(fields[1]);
        if (chain < 0 || chain >= static_cast<int>(circuit.chains.size())) throw std::invalid_argument("chain");
        Chain &target = circuit.chains[chain];
        if (to_int(fields[2]) != static_cast<int>(target.links.size()))
          throw std::invalid_argument("link out of order");
        int flop = to_int(fields[3]);
        if (flop < 0 || flop >= static_cast<int>(circuit.nodes.size()) || circuit.nodes[flop].kind != Kind::Flop)
          throw std::invalid_argument("link to a node that is not a flop");
        target.links.push_back({flop, to_int(fields[4]), to_int(fields[5])});
      } else if (key == "fault" && fields.size() == 6) {
        if (to_int(fields[1]) != static_cast<int>(circuit.faults.size()))
          throw std::invalid_argument("fault out of order");
        Fault fault{to_int(fields[2]), to_int(fields[3]), to_int(fields[4]), to_int(fields[5])};
        if (fault.node < 0 || fault.node >= static_cast<int>(circuit.nodes.size()))
          throw std::invalid_argument("fault node");
        const Node &node = circuit.nodes[fault.node];
        if (fault.pin < -1 || fault.pin >= static_cast<int>(node.inputs.size()) ||
            (fault.pin == -1 && node.output < 0) || (fault.value != 0 && fault.value != 1) ||
            fault.equivalents < 1)
          throw std::invalid_argument("fault fields");
        circuit.faults.push_back(fault);
      } else if (key == "end" && fields.size() == 1) {
        ended = true;
      } else {
        throw std::invalid_argument("unknown record");
      }
    } catch (const std::exception &error) {
      throw std::runtime_error(path + ":" + std::to_string(number) + ": can't read (" + error.what() +
                               "): " + line.substr(0, 120));
    }
  }
  if (!header) throw std::runtime_error(path + ": empty or not a test model");
  if (!ended) throw std::runtime_error(path + ": ends without 'end'");
  derive(circuit, path);
  return circuit;
}

void derive(Circuit &circuit, const std::string &path) {
  // drivers and loads
  int nets = static_cast<int>(circuit.net_names.size());
  circuit.driver.assign(nets, -2);
  circuit.input_port_of_net.assign(nets, -1);
  circuit.loads.assign(nets, {});
  circuit.flops.clear();
  auto drive = [&](int net_id, int source) {
    if (circuit.driver[net_id] != -2)
      throw std::runtime_error(path + ": net " + circuit.net_names[net_id] + " has two drivers");
    circuit.driver[net_id] = source;
  };
  for (size_t port = 0; port < circuit.inputs.size(); ++port) {
    drive(circuit.inputs[port].net, -1);
    circuit.input_port_of_net[circuit.inputs[port].net] = static_cast<int>(port);
  }
  for (size_t index = 0; index < circuit.nodes.size(); ++index) {
    const Node &node = circuit.nodes[index];
    if (node.output >= 0) drive(node.output, static_cast<int>(index));
    for (size_t pin = 0; pin < node.inputs.size(); ++pin)
      circuit.loads[node.inputs[pin]].push_back({static_cast<int>(index), static_cast<int>(pin)});
    if (node.kind == Kind::Flop) circuit.flops.push_back(static_cast<int>(index));
  }
  for (int net_id = 0; net_id < nets; ++net_id)
    if (circuit.driver[net_id] == -2)
      throw std::runtime_error(path + ": net " + circuit.net_names[net_id] + " has no driver");

  circuit.chain_of_flop.assign(circuit.nodes.size(), -1);
  circuit.position_of_flop.assign(circuit.nodes.size(), -1);
  for (size_t chain = 0; chain < circuit.chains.size(); ++chain) {
    const Chain &target = circuit.chains[chain];
    if (static_cast<int>(target.links.size()) != target.length)
      throw std::runtime_error(path + ": chain " + std::to_string(chain) + " has " +
                               std::to_string(target.links.size()) + " links for length " +
                               std::to_string(target.length));
    for (size_t position = 0; position < target.links.size(); ++position) {
      int flop = target.links[position].flop;
      if (circuit.chain_of_flop[flop] >= 0)
        throw std::runtime_error(path + ": " + circuit.nodes[flop].instance + " on two chain positions");
      circuit.chain_of_flop[flop] = static_cast<int>(chain);
      circuit.position_of_flop[flop] = static_cast<int>(position);
    }
  }
}

}  // namespace atpg
