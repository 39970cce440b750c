// Scan shift harness

#include <algorithm>
#include <cstdio>
#include <cstdint>
#include <fstream>
#include <memory>
#include <random>
#include <vector>

#include "Vtxbuf.h"
#include "verilated.h"

struct Chain {
  int index;
  int length;
  int inverting;
};

// Bits shifted out and compared after each chain is full
static const int pattern_length = 256;

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::printf("scan_shift: usage: %s CHAINS\n", argv[0]);
    return 2;
  }

  // Read the chains traced from the layout
  std::vector<Chain> chains;
  std::ifstream list(argv[1]);
  Chain chain;
  while (list >> chain.index >> chain.length >> chain.inverting) {
    chains.push_back(chain);
  }
  if (chains.empty()) {
    std::printf("scan_shift: no chains in %s\n", argv[1]);
    return 2;
  }
  int longest = 0;
  for (const Chain& each : chains) {
    longest = std::max(longest, each.length);
  }

  // Hold the tester's static values
  auto top = std::make_unique<Vtxbuf>();
  top->scan_mode = 1;
  top->scan_en = 1;
  top->core_rst_n = 1;
  top->cfg_rst_n = 1;
  top->rx_rst_n = 1;
  top->por_n = 1;
  top->core_clk = 0;
  top->cfg_clk = 0;
  top->rx_clk = 0;
  top->eval();

  // Shift a random pattern into every chain at once
  std::mt19937 random(12345);
  const int cycles = longest + pattern_length;
  std::vector<uint32_t> shifted_in(cycles);
  std::vector<int> mismatches(chains.size(), 0);
  std::vector<int> compared(chains.size(), 0);
  std::printf("scan_shift: shifting %d cycles through %zu chains\n", cycles, chains.size());
  for (int cycle = 0; cycle < cycles; ++cycle) {
    shifted_in[cycle] = random() & 0xffff;
    top->scan_in = shifted_in[cycle];
    top->eval();

    // Pulse every clock together
    top->core_clk = 1;
    top->cfg_clk = 1;
    top->rx_clk = 1;
    top->eval();
    top->core_clk = 0;
    top->cfg_clk = 0;
    top->rx_clk = 0;
    top->eval();

    // Compare each full chain's output with the bit shifted in a chain length ago
    for (size_t entry = 0; entry < chains.size(); ++entry) {
      const Chain& each = chains[entry];
      const int source = cycle - each.length + 1;
      if (source < 0 || compared[entry] >= pattern_length) {
        continue;
      }
      const int expected = ((shifted_in[source] >> each.index) & 1) ^ each.inverting;
      const int seen = (top->scan_out >> each.index) & 1;
      compared[entry]++;
      if (seen != expected) {
        mismatches[entry]++;
      }
    }
  }

  // Report every chain
  int failed = 0;
  for (size_t entry = 0; entry < chains.size(); ++entry) {
    const Chain& each = chains[entry];
    const bool flushed = mismatches[entry] == 0 && compared[entry] == pattern_length;
    std::printf("scan_shift: chain %d, %d flops, %d of %d bits wrong%s\n", each.index, each.length,
                mismatches[entry], compared[entry], flushed ? "" : ", does not flush");
    if (!flushed) {
      failed++;
    }
  }
  top->final();
  std::printf("scan_shift: %d of %zu chains do not flush\n", failed, chains.size());
  return failed > 0 ? 1 : 0;
}
