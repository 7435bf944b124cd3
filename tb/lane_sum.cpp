// Lane sum test of one kernel lane: terms of the largest size are accumulated on one tag until the sum
// passes 2^33, which no bench run reaches, and the sum is read through the lane's read-out port.
// The kernel table holds 0xffff at word 0 (slope 0), every term has target and neighbor at one place and
// time (table word 0), a neighbor of 255 x 255 and a dose of 4095, so that each term is
// ((65025 x 65535) >> 16) x 4095 = 266,273,280. One term alone is read first and compared with that value;
// then, after a clear, 40 terms are read after each of them. The sum passes 2^33 at the 33rd term and ends
// at 10,650,931,200. Tags other than the one driven read 0 throughout.
// Prints LANE SUM PASS only if every compare matches; any other ending is a failure.
#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vkernel_lane.h"
#include "verilated.h"

namespace {

const int TAG = 5;
const int OTHER_TAG = 11;
const int TERMS = 40;
const int DRAIN = 24;
const uint64_t SUM_MASK = (uint64_t(1) << 34) - 1;
const uint64_t TERM = ((uint64_t(65025) * 65535) >> 16) * 4095;

int failures = 0;

void cycle(Vkernel_lane &dut) {
  dut.gclk = 0;
  dut.eval();
  dut.gclk = 1;
  dut.eval();
}

void idle_inputs(Vkernel_lane &dut) {
  dut.table_write = 0;
  dut.table_read = 0;
  dut.table_index = 0;
  dut.table_wdata = 0;
  dut.term_valid = 0;
  dut.term_tag = 0;
  dut.target_geometry = 0;
  dut.neighbor_geometry = 0;
  dut.neighbor_dose = 4095;
  dut.sum_tag = TAG;
  dut.sum_clear = 0;
}

// x, y and time 1000 for both, neighbor width and height 255
void term(Vkernel_lane &dut, bool valid) {
  const uint64_t place = 1000;
  dut.term_valid = valid;
  dut.term_tag = TAG;
  dut.target_geometry = place | place << 16 | place << 32;
  dut.neighbor_geometry = place | place << 16 | uint64_t(255) << 32 | uint64_t(255) << 40 | place << 48;
}

void expect_sum(Vkernel_lane &dut, int tag, uint64_t expected, const char *what) {
  dut.sum_tag = tag;
  dut.eval();
  uint64_t value = dut.sum;
  bool good = value == expected;
  if (!good || tag != TAG) {
    std::printf("%s %s: tag %d sum %llu, expected %llu\n", good ? "match" : "ERROR", what, tag,
                static_cast<unsigned long long>(value), static_cast<unsigned long long>(expected));
  }
  failures += !good;
  dut.sum_tag = TAG;
  dut.eval();
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vkernel_lane>(context.get());

  idle_inputs(*dut);
  dut->rst_n = 0;
  for (int i = 0; i < 4; ++i) cycle(*dut);
  dut->rst_n = 1;
  cycle(*dut);

  // table word 0: slope 0, value 0xffff
  dut->table_write = 1;
  dut->table_index = 0;
  dut->table_wdata = 0x0000ffff;
  cycle(*dut);
  idle_inputs(*dut);
  for (int i = 0; i < 4; ++i) cycle(*dut);

  // one term alone
  term(*dut, true);
  cycle(*dut);
  term(*dut, false);
  for (int i = 0; i < DRAIN; ++i) cycle(*dut);
  expect_sum(*dut, TAG, TERM, "one term");
  std::printf("one term adds %llu\n", static_cast<unsigned long long>(TERM));

  // clear, then 40 terms, one a cycle
  dut->sum_clear = 1;
  cycle(*dut);
  dut->sum_clear = 0;
  cycle(*dut);
  expect_sum(*dut, TAG, 0, "after the clear");
  int seen = 0;
  bool passed_bit33 = false;
  for (int cycles = 0; cycles < TERMS + DRAIN; ++cycles) {
    term(*dut, cycles < TERMS);
    cycle(*dut);
    uint64_t value = dut->sum;
    // a new term shows as one more TERM in the sum
    while (seen < TERMS && value == (TERM * (seen + 1) & SUM_MASK)) ++seen;
    if (value != (TERM * seen & SUM_MASK)) {
      std::printf("ERROR cycle %d: sum %llu is no whole number of terms up to %d\n", cycles,
                  static_cast<unsigned long long>(value), seen + 1);
      ++failures;
      break;
    }
    if (value >> 33 & 1) passed_bit33 = true;
  }
  term(*dut, false);
  expect_sum(*dut, TAG, TERM * TERMS & SUM_MASK, "40 terms");
  expect_sum(*dut, OTHER_TAG, 0, "another tag");
  std::printf("sum after %d terms %llu, bit 33 %s\n", seen, static_cast<unsigned long long>(dut->sum),
              passed_bit33 ? "seen set" : "never set");
  if (seen != TERMS || !passed_bit33) {
    std::printf("ERROR %d terms of %d seen in the sum, bit 33 %s\n", seen, TERMS,
                passed_bit33 ? "set" : "never set");
    ++failures;
  }

  dut->final();
  if (failures == 0) {
    std::printf("LANE SUM PASS\n");
    return 0;
  }
  std::printf("LANE SUM FAIL (%d)\n", failures);
  return 1;
}
