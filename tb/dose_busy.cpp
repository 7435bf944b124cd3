// Busy test of the dose update: the unit's busy output, which holds the root clock gate open, must be high
// in every cycle in which an update is inside the unit, from the cycle after it enters (one of the five
// pipeline stages) to the cycle in which its result is offered (out_valid), and low otherwise. In the chip
// the gate's four-cycle hold bridges a gap that either part alone would leave, so the test drives the unit
// alone: isolated updates, pairs with gaps of 1 to 8 cycles, and a random stream, each compared cycle by
// cycle with the last six cycles of in_valid, and with out_valid six cycles after in_valid.
// Prints DOSE BUSY PASS only if every compare matches; any other ending is a failure.
#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "Vdose_update.h"
#include "verilated.h"

namespace {

const int LATENCY = 6;
int failures = 0;
int compares = 0;
std::vector<bool> history;  // in_valid of every cycle since reset, newest last

void cycle(Vdose_update &dut, bool valid) {
  dut.in_valid = valid;
  dut.gclk = 0;
  dut.eval();
  dut.gclk = 1;
  dut.eval();
  history.push_back(valid);
  bool inside = false;
  for (int back = 1; back <= LATENCY && back <= int(history.size()); ++back)
    inside = inside || history[history.size() - back];
  bool offered = int(history.size()) >= LATENCY && history[history.size() - LATENCY];
  ++compares;
  if (bool(dut.busy) != inside || bool(dut.out_valid) != offered) {
    if (failures < 10)
      std::printf("ERROR cycle %zu: busy %d, expected %d; out_valid %d, expected %d\n", history.size(),
                  int(dut.busy), int(inside), int(dut.out_valid), int(offered));
    ++failures;
  }
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vdose_update>(context.get());

  dut->tolerance = 0;
  dut->curve_write = 0;
  dut->curve_index = 0;
  dut->curve_wdata = 0;
  dut->in_valid = 0;
  dut->in_tag = 0;
  for (int i = 0; i < int(sizeof(dut->in_sums) / sizeof(dut->in_sums[0])); ++i) dut->in_sums[i] = 0;
  dut->in_base = 0;
  dut->in_old = 0;
  dut->rst_n = 0;
  for (int i = 0; i < 4; ++i) {
    dut->gclk = 0;
    dut->eval();
    dut->gclk = 1;
    dut->eval();
  }
  dut->rst_n = 1;

  for (int i = 0; i < 10; ++i) cycle(*dut, false);
  // isolated updates
  for (int n = 0; n < 3; ++n) {
    cycle(*dut, true);
    for (int i = 0; i < 12; ++i) cycle(*dut, false);
  }
  // pairs with a gap of 1 to 8 cycles
  for (int gap = 1; gap <= 8; ++gap) {
    cycle(*dut, true);
    for (int i = 0; i < gap; ++i) cycle(*dut, false);
    cycle(*dut, true);
    for (int i = 0; i < 12; ++i) cycle(*dut, false);
  }
  // a random stream
  uint32_t state = 0x2545f491;
  for (int i = 0; i < 2000; ++i) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    cycle(*dut, (state & 7) == 0);
  }
  for (int i = 0; i < 12; ++i) cycle(*dut, false);

  dut->final();
  std::printf("%d cycles compared, %d mismatches\n", compares, failures);
  if (failures == 0) {
    std::printf("DOSE BUSY PASS\n");
    return 0;
  }
  std::printf("DOSE BUSY FAIL (%d)\n", failures);
  return 1;
}
