// Counter wrap test of the register file: every counter that the register port reads is driven past 2^32
// events, cycle by cycle with no state forced, and read through the register file's access interface.
// SHOTS_IN, SHOTS_OUT and UNCONVERGED count one event a cycle and TERMS fifteen, so that after 2^32 - 1
// cycles the first three read 0xffffffff and TERMS 15 x (2^32 - 1) mod 2^32; six cycles later they read 5,
// 5, 5 and 75. STATUS bit 4 is read too: clear after reset, then set by the first event and held across the wrap.
// Prints COUNTER WRAP PASS only if every compare matches; any other ending is a failure.
#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vreg_file.h"
#include "verilated.h"

namespace {

const uint16_t STATUS = 0x0001;
const uint16_t SHOTS_IN = 0x0003;
const uint16_t SHOTS_OUT = 0x0004;
const uint16_t TERMS = 0x0005;
const uint16_t UNCONVERGED = 0x0007;
const int ACCESS_LIMIT = 16;

int failures = 0;

void cycle(Vreg_file &dut) {
  dut.gclk = 0;
  dut.eval();
  dut.gclk = 1;
  dut.eval();
}

void events(Vreg_file &dut, bool on) {
  dut.shot_accepted = on;
  dut.shot_emitted = on;
  dut.shot_unconverged = on;
  dut.terms_granted = on ? 15 : 0;
}

// a read through the access interface, as the register port makes it: pending until done
uint32_t read(Vreg_file &dut, uint16_t address) {
  dut.access_write = 0;
  dut.access_addr = address;
  dut.access_wdata = 0;
  dut.access_pending = 1;
  int waited = 0;
  do {
    cycle(dut);
    if (++waited > ACCESS_LIMIT) {
      std::printf("ERROR read of 0x%04x not done after %d cycles\n", address, ACCESS_LIMIT);
      ++failures;
      break;
    }
  } while (!dut.access_done);
  uint32_t value = dut.access_rdata;
  dut.access_pending = 0;
  cycle(dut);
  cycle(dut);
  return value;
}

void expect(Vreg_file &dut, uint16_t address, const char *name, uint32_t expected, const char *when) {
  uint32_t value = read(dut, address);
  bool good = value == expected;
  std::printf("%s %s %s reads 0x%08x, expected 0x%08x\n", good ? "match" : "ERROR", when, name, value, expected);
  failures += !good;
}

void check_all(Vreg_file &dut, uint64_t count, uint32_t unconverged, const char *when) {
  expect(dut, SHOTS_IN, "SHOTS_IN", uint32_t(count), when);
  expect(dut, SHOTS_OUT, "SHOTS_OUT", uint32_t(count), when);
  expect(dut, UNCONVERGED, "UNCONVERGED", uint32_t(count), when);
  expect(dut, TERMS, "TERMS", uint32_t(15 * count), when);
  uint32_t status = read(dut, STATUS);
  bool good = (status >> 4 & 1) == unconverged;
  std::printf("%s %s STATUS bit 4 reads %u, expected %u\n", good ? "match" : "ERROR", when, status >> 4 & 1, unconverged);
  failures += !good;
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vreg_file>(context.get());

  dut->access_pending = 0;
  dut->access_write = 0;
  dut->access_addr = 0;
  dut->access_wdata = 0;
  dut->curve_rdata = 0;
  dut->kernel_rvalid = 0;
  dut->kernel_rdata = 0;
  dut->engine_idle = 1;
  dut->stripe_open = 0;
  dut->bin_overflow_set = 0;
  events(*dut, false);
  dut->rst_n = 0;
  for (int i = 0; i < 4; ++i) cycle(*dut);
  dut->rst_n = 1;
  cycle(*dut);
  check_all(*dut, 0, 0, "after reset");

  const uint64_t before_wrap = (uint64_t(1) << 32) - 1;
  events(*dut, true);
  for (uint64_t i = 0; i < before_wrap; ++i) cycle(*dut);
  events(*dut, false);
  check_all(*dut, before_wrap, 1, "after 2^32 - 1 events");

  events(*dut, true);
  for (int i = 0; i < 6; ++i) cycle(*dut);
  events(*dut, false);
  check_all(*dut, before_wrap + 6, 1, "after 2^32 + 5 events");

  dut->final();
  if (failures == 0) {
    std::printf("COUNTER WRAP PASS\n");
    return 0;
  }
  std::printf("COUNTER WRAP FAIL (%d)\n", failures);
  return 1;
}
