// Verilator harness: the carry-save products of the pipe against exact arithmetic.
// Built once per parameter set by tests/pipe/mul_check.sh. Input spaces of up to
// 2^27 points are run in full; larger ones get their corner values crossed with
// each other and LIMIT random points.

#include <cstdint>
#include <cstdio>
#include <random>
#include <vector>

#include "verilated.h"

#ifdef SQUARE
#include "Vpfe_square_csa.h"
using Top = Vpfe_square_csa;
#define B_W 0
#define B_SIGNED 0
#define INCREMENT 0
#define BIAS 0
#else
#include "Vpfe_mul_csa.h"
using Top = Vpfe_mul_csa;
#endif

static int64_t value_of(uint64_t bits, int width, bool is_signed) {
  uint64_t mask = (width >= 64) ? ~0ull : ((1ull << width) - 1);
  bits &= mask;
  if (is_signed && width > 0 && ((bits >> (width - 1)) & 1)) {
    return static_cast<int64_t>(bits) - static_cast<int64_t>(1ull << width);
  }
  return static_cast<int64_t>(bits);
}

static std::vector<uint64_t> corners(int width) {
  const uint64_t mask = (1ull << width) - 1;
  const std::vector<uint64_t> values = {0, 1, 2, 3, mask, mask - 1, mask >> 1, (mask >> 1) + 1,
                                        (mask >> 1) - 1, (mask >> 1) + 2, 0x5555555555ull, 0xAAAAAAAAAAull};
  std::vector<uint64_t> list;
  for (uint64_t value : values) {
    list.push_back(value & mask);
  }
  return list;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Top top;
  const uint64_t w_mask = (1ull << W) - 1;
  const int increment_bits = INCREMENT ? 1 : 0;
  const int total_bits = A_W + B_W + increment_bits;
  const uint64_t limit = 1ull << 22;
  uint64_t checked = 0;
  uint64_t errors = 0;

  auto check = [&](uint64_t a_bits, uint64_t b_bits, int increment) {
#ifdef SQUARE
    top.d = a_bits;
#else
    top.a = a_bits;
    top.b = b_bits;
    top.a_increment = increment;
#endif
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    int64_t a_value = value_of(a_bits, A_W, A_SIGNED);
#ifdef SQUARE
    int64_t expected = a_value * a_value;
#else
    int64_t b_value = value_of(b_bits, B_W, B_SIGNED);
    int64_t expected = (a_value + increment) * b_value + static_cast<int64_t>(BIAS);
#endif
    uint64_t got = (static_cast<uint64_t>(top.sum) + static_cast<uint64_t>(top.carry)) & w_mask;
    checked++;
    if (got != (static_cast<uint64_t>(expected) & w_mask)) {
      errors++;
      if (errors <= 5) {
        std::printf("ERROR a %llx b %llx increment %d: got %llx, expected %llx\n",
                    (unsigned long long)a_bits, (unsigned long long)b_bits, increment,
                    (unsigned long long)got, (unsigned long long)(static_cast<uint64_t>(expected) & w_mask));
      }
    }
  };

  if (total_bits <= 27) {
    for (uint64_t point = 0; point < (1ull << total_bits); point++) {
      uint64_t a_bits = point & ((1ull << A_W) - 1);
      uint64_t b_bits = (B_W > 0) ? ((point >> A_W) & ((1ull << B_W) - 1)) : 0;
      int increment = increment_bits ? static_cast<int>((point >> (A_W + B_W)) & 1) : 0;
      check(a_bits, b_bits, increment);
    }
  } else {
    for (uint64_t a_bits : corners(A_W)) {
      for (uint64_t b_bits : corners(B_W)) {
        for (int increment = 0; increment <= increment_bits; increment++) {
          check(a_bits, b_bits, increment);
        }
      }
    }
    std::mt19937_64 random(12345);
    for (uint64_t count = 0; count < limit; count++) {
      uint64_t draw = random();
      check(draw & ((1ull << A_W) - 1), (draw >> 24) & ((1ull << B_W) - 1),
            increment_bits ? static_cast<int>((draw >> 60) & 1) : 0);
    }
  }

  std::printf("%llu products checked, %llu errors\n", (unsigned long long)checked, (unsigned long long)errors);
  std::printf(errors == 0 && checked > 0 ? "MUL PASS\n" : "MUL FAIL\n");
  top.final();
  return errors == 0 && checked > 0 ? 0 : 1;
}
