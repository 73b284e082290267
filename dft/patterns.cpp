#include "patterns.hpp"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace atpg {

Pattern empty_pattern(const Network &network) {
  Pattern pattern;
  pattern.inputs.assign((network.free_inputs.size() + 63) / 64, 0);
  pattern.state.assign((network.circuit.flops.size() + 63) / 64, 0);
  return pattern;
}

Pattern random_pattern(const Network &network, Random &random, bool reset) {
  Pattern pattern = empty_pattern(network);
  pattern.reset = reset;
  for (uint64_t &word : pattern.inputs) word = random.next();
  for (uint64_t &word : pattern.state) word = random.next();
  return pattern;
}

Pattern chain_pattern(const Network &network) {
  const Circuit &circuit = network.circuit;
  Pattern pattern = empty_pattern(network);
  pattern.chain = true;
  for (size_t chain = 0; chain < circuit.chains.size(); ++chain) {
    const Chain &item = circuit.chains[chain];
    for (int cycle = 0; cycle < item.length; ++cycle) {
      const Link &link = item.links[item.length - 1 - cycle];
      int bit = ((cycle + static_cast<int>(chain)) & 3) >> 1;
      pattern.set_flop(network.flop_index[link.flop], bit ^ link.load_invert);
    }
  }
  return pattern;
}

namespace {

void pattern_sources(const Network &network, const std::vector<Pattern> &patterns, size_t first, size_t count,
                     std::vector<Value> &free_values, std::vector<Value> &state) {
  const Circuit &circuit = network.circuit;
  auto column = [&](auto bit_of, int index) {
    uint64_t ones = 0;
    for (size_t bit = 0; bit < count; ++bit)
      if (bit_of(patterns[first + bit], index)) ones |= 1ull << bit;
    return Value{~ones, ones};
  };
  free_values.assign(network.free_inputs.size(), kUnknown);
  for (size_t index = 0; index < free_values.size(); ++index)
    free_values[index] = column([](const Pattern &pattern, int at) { return pattern.input(at); }, static_cast<int>(index));
  state.assign(circuit.flops.size(), kUnknown);
  for (size_t index = 0; index < state.size(); ++index)
    if (network.on_chain[index])
      state[index] = column([](const Pattern &pattern, int at) { return pattern.flop(at); }, static_cast<int>(index));
}

}  // namespace

void transition_frames(const Network &network, const std::vector<Pattern> &patterns, size_t first, size_t count,
                       Frame &launch, Frame &capture) {
  if (count == 0 || count > 64) throw std::logic_error("pattern block of " + std::to_string(count));
  for (size_t bit = 0; bit < count; ++bit)
    if (!patterns[first + bit].transition) throw std::logic_error("a transition block holds another kind");
  std::vector<Value> free_values, state;
  pattern_sources(network, patterns, first, count, free_values, state);
  const uint64_t valid = count == 64 ? ~0ull : (1ull << count) - 1;
  set_sources(network, Cycle::Capture, free_values, state, launch);
  launch.strobe = false;
  launch.valid = valid;
  evaluate_frame(network, launch);
  set_sources(network, Cycle::Capture, free_values, launch.next, capture);
  capture.strobe = false;
  capture.valid = valid;
  evaluate_frame(network, capture);
}

void pattern_frame(const Network &network, const std::vector<Pattern> &patterns, size_t first,
                   size_t count, Frame &frame) {
  const Circuit &circuit = network.circuit;
  if (count == 0 || count > 64) throw std::logic_error("pattern block of " + std::to_string(count));
  bool reset = patterns[first].reset;
  for (size_t bit = 0; bit < count; ++bit)
    if (patterns[first + bit].chain || patterns[first + bit].transition)
      throw std::logic_error("the chain test and transition patterns have no single capture frame");
  auto column = [&](auto bit_of, int index) {
    uint64_t ones = 0;
    for (size_t bit = 0; bit < count; ++bit)
      if (bit_of(patterns[first + bit], index)) ones |= 1ull << bit;
    return Value{~ones, ones};
  };
  std::vector<Value> free_values(network.free_inputs.size());
  for (size_t index = 0; index < free_values.size(); ++index)
    free_values[index] = column([](const Pattern &pattern, int at) { return pattern.input(at); }, static_cast<int>(index));
  std::vector<Value> state(circuit.flops.size(), kUnknown);
  for (size_t index = 0; index < state.size(); ++index)
    if (network.on_chain[index])
      state[index] = column([](const Pattern &pattern, int at) { return pattern.flop(at); }, static_cast<int>(index));
  for (size_t bit = 0; bit < count; ++bit)
    if (patterns[first + bit].reset != reset) throw std::logic_error("pattern block of two kinds");
  set_sources(network, reset ? Cycle::Reset : Cycle::Capture, free_values, state, frame);
  frame.strobe = true;
  frame.valid = count == 64 ? ~0ull : (1ull << count) - 1;
  evaluate_frame(network, frame);
}

namespace {

uint8_t value_at(Value value, int bit) {
  int zero = (value.zero >> bit) & 1, one = (value.one >> bit) & 1;
  return zero && one ? 2 : one;
}

}  // namespace

Response response_of(const Network &network, const Frame &frame, int bit) {
  const Circuit &circuit = network.circuit;
  Response response;
  for (int port : network.strobed_outputs)
    response.outputs.push_back(frame.cycle == Cycle::Capture && frame.strobe ? value_at(frame.nets[circuit.outputs[port].net], bit) : 2);
  response.next.resize(circuit.flops.size());
  for (size_t index = 0; index < circuit.flops.size(); ++index)
    response.next[index] = network.on_chain[index] ? value_at(frame.next[index], bit) : 2;
  return response;
}

Response chain_response(const Network &network, const Pattern &pattern) {
  const Circuit &circuit = network.circuit;
  Response response;
  response.outputs.assign(network.strobed_outputs.size(), 2);
  response.next.resize(circuit.flops.size());
  for (size_t index = 0; index < circuit.flops.size(); ++index)
    response.next[index] = network.on_chain[index] ? pattern.flop(static_cast<int>(index)) : 2;
  return response;
}

int shift_length(const Circuit &circuit) {
  int length = 0;
  for (const Chain &chain : circuit.chains) length = std::max(length, chain.length);
  return length;
}

int load_bit(const Network &network, const Pattern &pattern, int chain, int cycle, int length) {
  const Chain &item = network.circuit.chains[chain];
  int character = cycle - (length - item.length);
  if (character < 0) return 0;
  const Link &link = item.links[item.length - 1 - character];
  return pattern.flop(network.flop_index[link.flop]) ^ link.load_invert;
}

int unload_bit(const Network &network, const Response &response, int chain, int cycle) {
  const Chain &item = network.circuit.chains[chain];
  if (cycle >= item.length) return 2;
  const Link &link = item.links[item.length - 1 - cycle];
  int next = response.next[network.flop_index[link.flop]];
  return next == 2 ? 2 : next ^ link.unload_invert;
}

void write_patterns(std::ostream &stream, const Network &network, const std::vector<Pattern> &patterns,
                    const std::vector<Response> &responses) {
  const Circuit &circuit = network.circuit;
  const int length = shift_length(circuit);
  const char symbol[] = {'0', '1', 'X'};
  stream << "recon-stuck-at-patterns 3\n"
         << "shift_period_ns 50\n"
         << "capture_period_ns 7.299\n"
         << "chains " << circuit.chains.size() << "\n";
  for (size_t chain = 0; chain < circuit.chains.size(); ++chain) {
    const Chain &item = circuit.chains[chain];
    stream << "chain " << chain << " " << item.length << " " << item.scan_in << " " << item.scan_out << "\n";
  }
  stream << "inputs";
  for (int port : network.free_inputs) stream << " " << circuit.inputs[port].name;
  stream << "\noutputs";
  for (int port : network.strobed_outputs) stream << " " << circuit.outputs[port].name;
  stream << "\nheld";
  for (const Port &port : circuit.inputs)
    if (port.role == Role::Hold0 || port.role == Role::Hold1)
      stream << " " << port.name << "=" << (port.role == Role::Hold1 ? 1 : 0);
  stream << "\npatterns " << patterns.size() << "\n";

  std::string text;
  for (size_t index = 0; index < patterns.size(); ++index) {
    const Pattern &pattern = patterns[index];
    const Response &response = responses[index];
    stream << "pattern " << index << (pattern.chain ? " chain" : pattern.transition ? " transition" : pattern.reset ? " reset" : " capture") << "\nin ";
    text.clear();
    for (size_t input = 0; input < network.free_inputs.size(); ++input) text += symbol[pattern.input(static_cast<int>(input))];
    stream << text << "\nout ";
    text.clear();
    for (uint8_t value : response.outputs) text += symbol[value];
    stream << text << "\n";
    for (size_t chain = 0; chain < circuit.chains.size(); ++chain) {
      const int chain_length = circuit.chains[chain].length;
      text.clear();
      for (int cycle = length - chain_length; cycle < length; ++cycle)
        text += symbol[load_bit(network, pattern, static_cast<int>(chain), cycle, length)];
      stream << "load " << chain << " " << text << "\n";
      text.clear();
      for (int cycle = 0; cycle < chain_length; ++cycle)
        text += symbol[unload_bit(network, response, static_cast<int>(chain), cycle)];
      stream << "unload " << chain << " " << text << "\n";
    }
  }
  stream << "end\n";
}

}  // namespace atpg
