// Test patterns, their good responses and the PATTERN file
#pragma once

#include <cstdint>
#include <ostream>
#include <vector>

#include "simulate.hpp"

namespace atpg {

// splitmix64
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  uint64_t next() {
    uint64_t value = (state_ += 0x9e3779b97f4a7c15ull);
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
  }

 private:
  uint64_t state_;
};

inline uint64_t mix(uint64_t a, uint64_t b) { return Random(a * 0x2545f4914f6cdd1dull ^ b).next(); }

struct Pattern {
  bool reset = false;
  bool chain = false;            // shift only: no capture between load and unload
  bool transition = false;       // launch and capture pulses, nothing strobed
  std::vector<uint64_t> inputs;  // a bit per free input
  std::vector<uint64_t> state;   // a bit per flop, loaded Q

  int input(int index) const { return (inputs[index >> 6] >> (index & 63)) & 1; }
  int flop(int index) const { return (state[index >> 6] >> (index & 63)) & 1; }
  void set_input(int index, int value) { set(inputs, index, value); }
  void set_flop(int index, int value) { set(state, index, value); }

 private:
  static void set(std::vector<uint64_t> &words, int index, int value) {
    uint64_t bit = 1ull << (index & 63);
    words[index >> 6] = value ? words[index >> 6] | bit : words[index >> 6] & ~bit;
  }
};

Pattern random_pattern(const Network &network, Random &random, bool reset);
Pattern empty_pattern(const Network &network);

// The chain test: 0011 repeated on every chain's scan_in, the phase moved by one per chain
Pattern chain_pattern(const Network &network);

// Good responses: 0, 1, or 2 for X
struct Response {
  std::vector<uint8_t> outputs;  // by strobed output (reset patterns: all 2)
  std::vector<uint8_t> next;     // by flop
};

// Frame of patterns[first, first + count), which must all be of one kind
void pattern_frame(const Network &network, const std::vector<Pattern> &patterns, size_t first,
                   size_t count, Frame &frame);
Response response_of(const Network &network, const Frame &frame, int bit);

// Frames of transition patterns[first, first + count): the launch cycle from the loaded state,
// and the capture cycle from the state that the launch edge loads, the inputs held in both.
void transition_frames(const Network &network, const std::vector<Pattern> &patterns, size_t first, size_t count,
                       Frame &launch, Frame &capture);

// The chain test unloads what it loaded; nothing is strobed.
Response chain_response(const Network &network, const Pattern &pattern);

int shift_length(const Circuit &circuit);

// scan_in of a chain at a cycle of a load that shifts length times, the padding included
int load_bit(const Network &network, const Pattern &pattern, int chain, int cycle, int length);

// Expected scan_out of a chain at an unload cycle, 2 where nothing is compared
int unload_bit(const Network &network, const Response &response, int chain, int cycle);

void write_patterns(std::ostream &stream, const Network &network, const std::vector<Pattern> &patterns,
                    const std::vector<Response> &responses);

}  // namespace atpg
