#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <regex>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "Vcordic_pair.h"
#include "verilated.h"

namespace {

constexpr int STAGES = 17;
constexpr int LATENCY = STAGES - 1;    // edges from the capture of a sample to its output
constexpr uint64_t INPUTS = uint64_t(1) << 32;
constexpr uint64_t NONE = ~uint64_t(0);
constexpr int PHASE_LOW = 4;
constexpr uint32_t PHASE_KEPT = 0xFFFFFu & ~((1u << PHASE_LOW) - 1);
constexpr int REPORTED = 4;            // mismatches printed per slice
constexpr uint32_t XY_BITS = (1u << 22) - 1;
constexpr uint32_t Z_BITS = (1u << 20) - 1;

// The AND and OR of every value seen give the bits that never changed.
struct Range {
  int64_t x_min = INT64_MAX;
  int64_t x_max = INT64_MIN;
  int64_t y_min = INT64_MAX;
  int64_t y_max = INT64_MIN;
  uint32_t x_and = XY_BITS;
  uint32_t x_or = 0;
  uint32_t y_and = XY_BITS;
  uint32_t y_or = 0;
  uint32_t z_and = Z_BITS;
  uint32_t z_or = 0;
};

struct Slice {
  uint64_t first = 0;
  uint64_t last = 0;
  uint64_t compared = 0;
  uint64_t mismatches = 0;
  uint64_t stage_mismatches = 0;
  double seconds = 0;
  std::vector<std::string> reports;
  std::vector<std::string> stage_reports;
  Range ranges[STAGES];
};

int64_t signed22(uint32_t value) {
  return int64_t(int32_t(value << 10) >> 10);
}

int signed_bits(int64_t low, int64_t high) {
  int bits = 1;
  while (low < -(int64_t(1) << (bits - 1)) || high > (int64_t(1) << (bits - 1)) - 1)
    bits++;
  return bits;
}

// x is kept without a sign bit, so a negative x fits no width.
int unsigned_bits(int64_t low, int64_t high) {
  if (low < 0)
    return 64;
  int bits = 1;
  while (high > (int64_t(1) << bits) - 1)
    bits++;
  return bits;
}

// WIDTH AND CONSTANT TABLES OF THE RTL
// Items are decimal or sized literals such as 19'h20000. An item that is neither empties the table.
std::vector<int64_t> read_table(const std::string& text, const std::string& type, const std::string& name) {
  std::regex pattern("localparam\\s+" + type + "\\s+" + name + "\\s*\\[[^\\]]*\\]\\s*=\\s*'\\{([^}]*)\\}");
  std::regex literal("\\s*(?:(\\d+)'([hdb]))?([0-9a-fA-F_]+)\\s*");
  std::smatch match;
  std::vector<int64_t> table;
  if (!std::regex_search(text, match, pattern))
    return table;
  std::stringstream items(match[1].str());
  std::string item;
  while (std::getline(items, item, ',')) {
    std::smatch parts;
    if (!std::regex_match(item, parts, literal))
      return {};
    std::string digits = parts[3].str();
    digits.erase(std::remove(digits.begin(), digits.end(), '_'), digits.end());
    int base = parts[2].str() == "h" ? 16 : parts[2].str() == "b" ? 2 : 10;
    char* end = nullptr;
    int64_t value = std::strtoll(digits.c_str(), &end, base);
    if (*end != '\0')
      return {};
    table.push_back(value);
  }
  return table;
}

uint32_t low_mask(int64_t bits) {
  return bits <= 0 ? 0 : (uint32_t(1) << bits) - 1;
}

// Bits of a kept range that held one value over all inputs.
uint32_t fixed_bits(uint32_t all_and, uint32_t all_or, uint32_t kept) {
  return ~(all_and ^ all_or) & kept;
}

// ONE SLICE OF THE INPUT SPACE
void run_slice(Slice* slice) {
  auto started = std::chrono::steady_clock::now();
  auto context = std::make_unique<VerilatedContext>();
  auto model = std::make_unique<Vcordic_pair>(context.get());
  uint64_t fed[2 * STAGES];

  auto tick = [&]() {
    model->clk = 0;
    model->eval();
    model->clk = 1;
    model->eval();
  };

  model->rst = 1;
  model->in_valid = 0;
  tick();
  tick();
  model->rst = 0;

  uint64_t next = slice->first;
  for (uint64_t edge = 0;; edge++) {
    uint64_t sample = next < slice->last ? next++ : NONE;
    model->in_valid = sample != NONE;
    model->in_i = uint16_t(sample >> 16);
    model->in_q = uint16_t(sample);
    tick();
    fed[edge % (2 * STAGES)] = sample;

    uint64_t due = edge >= LATENCY ? fed[(edge - LATENCY) % (2 * STAGES)] : NONE;
    bool expected = due != NONE;
    uint32_t reference_phase = model->reference_phase;
    uint32_t trimmed_phase = model->trimmed_phase;
    bool differs = model->reference_valid != expected || model->trimmed_valid != expected
        || model->reference_active != model->trimmed_active;
    if (expected) {
      slice->compared++;
      differs = differs || model->reference_magnitude != model->trimmed_magnitude
          || (reference_phase & PHASE_KEPT) != (trimmed_phase & PHASE_KEPT)
          || (trimmed_phase & ~PHASE_KEPT) != 0;
    }
    if (differs) {
      slice->mismatches++;
      if (slice->reports.size() < REPORTED) {
        char line[256];
        std::snprintf(line, sizeof line,
            "mismatch at edge %llu, input i %d q %d: 2.0 valid %d magnitude %u phase 0x%05x, "
            "2.1 valid %d magnitude %u phase 0x%05x",
            (unsigned long long)edge, int(int16_t(due >> 16)), int(int16_t(due)),
            int(model->reference_valid), unsigned(model->reference_magnitude), reference_phase,
            int(model->trimmed_valid), unsigned(model->trimmed_magnitude), trimmed_phase);
        slice->reports.push_back(line);
      }
    }

    // Every current stage register must hold the 2.0 value, constant bits included.
    uint32_t stages = model->reference_stages;
    for (int s = 0; s < STAGES; s++) {
      if (!((stages >> s) & 1))
        continue;
      uint32_t x_bits = model->reference_x[s] & XY_BITS;
      uint32_t y_bits = model->reference_y[s] & XY_BITS;
      uint32_t z_bits = model->reference_z[s] & Z_BITS;
      int64_t x = signed22(x_bits);
      int64_t y = signed22(y_bits);
      Range& range = slice->ranges[s];
      range.x_min = std::min(range.x_min, x);
      range.x_max = std::max(range.x_max, x);
      range.y_min = std::min(range.y_min, y);
      range.y_max = std::max(range.y_max, y);
      range.x_and &= x_bits;
      range.x_or |= x_bits;
      range.y_and &= y_bits;
      range.y_or |= y_bits;
      range.z_and &= z_bits;
      range.z_or |= z_bits;
      if (s == STAGES - 1)
        continue;
      uint32_t trimmed_x = model->trimmed_x[s] & XY_BITS;
      uint32_t trimmed_y = model->trimmed_y[s] & XY_BITS;
      uint32_t trimmed_z = model->trimmed_z[s] & Z_BITS;
      if (trimmed_x != x_bits || trimmed_y != y_bits || trimmed_z != z_bits) {
        slice->stage_mismatches++;
        if (slice->stage_reports.size() < REPORTED) {
          char line[256];
          std::snprintf(line, sizeof line,
              "stage %d differs at edge %llu: 2.0 x 0x%06x y 0x%06x z 0x%05x, 2.1 x 0x%06x y 0x%06x z 0x%05x",
              s, (unsigned long long)edge, x_bits, y_bits, z_bits, trimmed_x, trimmed_y, trimmed_z);
          slice->stage_reports.push_back(line);
        }
      }
    }

    if (sample == NONE && edge >= LATENCY && fed[(edge - LATENCY) % (2 * STAGES)] == NONE)
      break;
  }
  model->final();
  slice->seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

}  // namespace

int main(int argc, char** argv) {
  int threads = 8;
  uint64_t count = INPUTS;
  std::string rtl;
  for (int a = 1; a < argc; a++) {
    if (!std::strcmp(argv[a], "--threads") && a + 1 < argc)
      threads = std::atoi(argv[++a]);
    else if (!std::strcmp(argv[a], "--inputs") && a + 1 < argc)
      count = std::strtoull(argv[++a], nullptr, 0);
    else if (!std::strcmp(argv[a], "--rtl") && a + 1 < argc)
      rtl = argv[++a];
    else {
      std::fprintf(stderr, "usage: %s --rtl CORDIC.sv [--threads N] [--inputs COUNT]\n", argv[0]);
      return 2;
    }
  }

  std::ifstream source(rtl);
  std::stringstream text;
  text << source.rdbuf();
  std::vector<int64_t> x_read = read_table(text.str(), "int", "X_WIDTH");
  std::vector<int64_t> y_read = read_table(text.str(), "int", "Y_WIDTH");
  std::vector<int> x_width(x_read.begin(), x_read.end());
  std::vector<int> y_width(y_read.begin(), y_read.end());
  std::vector<int64_t> zero_bits = read_table(text.str(), "int", "XY_ZERO_BITS");
  std::vector<int64_t> fixed_count = read_table(text.str(), "int", "Z_FIXED_BITS");
  std::vector<int64_t> fixed_value = read_table(text.str(), "logic\\s*\\[18:0\\]", "Z_FIXED_VALUE");
  bool tables = x_width.size() == STAGES - 1 && y_width.size() == STAGES - 1 && zero_bits.size() == STAGES - 1
      && fixed_count.size() == STAGES - 1 && fixed_value.size() == STAGES - 1;
  if (threads < 1 || count == 0 || count > INPUTS || !tables) {
    std::fprintf(stderr, "cannot run: %d threads, %llu inputs, %zu x widths, %zu y widths, %zu zero counts, "
        "%zu z fixed counts and %zu z fixed values read from '%s'\n", threads, (unsigned long long)count,
        x_width.size(), y_width.size(), zero_bits.size(), fixed_count.size(), fixed_value.size(), rtl.c_str());
    return 2;
  }
  x_width.push_back(20);

  // SLICES
  auto started = std::chrono::steady_clock::now();
  std::vector<Slice> slices(threads);
  std::vector<std::thread> workers;
  for (int t = 0; t < threads; t++) {
    slices[t].first = count * t / threads;
    slices[t].last = count * (t + 1) / threads;
    workers.emplace_back(run_slice, &slices[t]);
  }
  for (auto& worker : workers)
    worker.join();

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  uint64_t compared = 0;
  uint64_t mismatches = 0;
  uint64_t stage_mismatches = 0;
  Range ranges[STAGES];
  for (int t = 0; t < threads; t++) {
    const Slice& slice = slices[t];
    std::printf("slice %d: inputs 0x%08llx to 0x%08llx, %llu compared, %llu mismatches, %llu stage mismatches, "
        "%.1f s\n", t, (unsigned long long)slice.first, (unsigned long long)(slice.last - 1),
        (unsigned long long)slice.compared, (unsigned long long)slice.mismatches,
        (unsigned long long)slice.stage_mismatches, slice.seconds);
    for (const auto& report : slice.reports)
      std::printf("  %s\n", report.c_str());
    for (const auto& report : slice.stage_reports)
      std::printf("  %s\n", report.c_str());
    compared += slice.compared;
    mismatches += slice.mismatches;
    stage_mismatches += slice.stage_mismatches;
    for (int s = 0; s < STAGES; s++) {
      ranges[s].x_min = std::min(ranges[s].x_min, slice.ranges[s].x_min);
      ranges[s].x_max = std::max(ranges[s].x_max, slice.ranges[s].x_max);
      ranges[s].y_min = std::min(ranges[s].y_min, slice.ranges[s].y_min);
      ranges[s].y_max = std::max(ranges[s].y_max, slice.ranges[s].y_max);
      ranges[s].x_and &= slice.ranges[s].x_and;
      ranges[s].x_or |= slice.ranges[s].x_or;
      ranges[s].y_and &= slice.ranges[s].y_and;
      ranges[s].y_or |= slice.ranges[s].y_or;
      ranges[s].z_and &= slice.ranges[s].z_and;
      ranges[s].z_or |= slice.ranges[s].z_or;
    }
  }

  // STAGE RANGES AGAINST THE KEPT WIDTHS
  int short_stages = 0;
  std::printf("\nstage   x min   x max  needs  kept    y min    y max  needs  kept  margin\n");
  for (int s = 0; s < STAGES; s++) {
    const Range& range = ranges[s];
    int x_needs = unsigned_bits(range.x_min, range.x_max);
    int y_needs = signed_bits(range.y_min, range.y_max);
    bool x_short = x_needs > x_width[s];
    if (s < STAGES - 1) {
      bool y_short = y_needs > y_width[s];
      short_stages += x_short || y_short;
      std::printf("%5d %7lld %7lld %6d %5d %8lld %8lld %6d %5d  x %d y %d%s\n", s, (long long)range.x_min,
          (long long)range.x_max, x_needs,
          x_width[s], (long long)range.y_min, (long long)range.y_max, y_needs, y_width[s], x_width[s] - x_needs,
          y_width[s] - y_needs, x_short || y_short ? "  SHORT" : "");
    } else {
      short_stages += x_short;
      std::printf("%5d %7lld %7lld %6d %5d %8lld %8lld %6d %5s  x %d%s\n", s, (long long)range.x_min,
          (long long)range.x_max, x_needs,
          x_width[s], (long long)range.y_min, (long long)range.y_max, y_needs, "-", x_width[s] - x_needs,
          x_short ? "  SHORT" : "");
    }
  }

  // CONSTANT BITS AGAINST THE WIRED ONES
  // Within each kept register the bits that never changed must be exactly the ones that the RTL
  // wires as constants, with the same values. The last stage keeps the magnitude and phase [19:4].
  int fixed_faults = 0;
  std::printf("\nstage  x fixed  wired   y fixed  wired   z fixed  wired   z value  wired\n");
  for (int s = 0; s < STAGES; s++) {
    const Range& range = ranges[s];
    bool last = s == STAGES - 1;
    uint32_t x_kept = low_mask(last ? 20 : x_width[s]);
    uint32_t y_kept = last ? 0 : low_mask(y_width[s]);
    uint32_t z_kept = last ? Z_BITS & ~low_mask(PHASE_LOW) : Z_BITS;
    uint32_t x_fixed = fixed_bits(range.x_and, range.x_or, x_kept);
    uint32_t y_fixed = fixed_bits(range.y_and, range.y_or, y_kept);
    uint32_t z_fixed = fixed_bits(range.z_and, range.z_or, z_kept);
    uint32_t xy_wired = last ? 0 : low_mask(zero_bits[s]);
    uint32_t z_wired = last ? 0 : low_mask(fixed_count[s]);
    uint32_t z_wired_value = last ? 0 : uint32_t(fixed_value[s]) & z_wired;
    bool wrong = x_fixed != xy_wired || y_fixed != (xy_wired & y_kept) || z_fixed != z_wired
        || (range.x_and & xy_wired) != 0 || (range.y_and & xy_wired) != 0 || (range.z_and & z_wired) != z_wired_value;
    fixed_faults += wrong;
    std::printf("%5d  %06x  %06x  %06x  %06x  %05x  %05x  %05x  %05x%s\n", s, x_fixed, xy_wired, y_fixed,
        xy_wired & y_kept, z_fixed, z_wired, range.z_and & z_fixed, z_wired_value, wrong ? "  WRONG" : "");
  }

  std::printf("\n%llu of %llu inputs compared, %llu mismatches, %llu stage mismatches, "
      "%d stages narrower than their range, %d stages with constant bits not as wired\n",
      (unsigned long long)compared, (unsigned long long)INPUTS, (unsigned long long)mismatches,
      (unsigned long long)stage_mismatches, short_stages, fixed_faults);
  std::printf("%d threads, %.0f s\n", threads, seconds);
  if (mismatches > 0 || stage_mismatches > 0 || short_stages > 0 || fixed_faults > 0) {
    std::printf("CORDIC PROOF FAIL\n");
    return 1;
  }
  if (compared != INPUTS) {
    std::printf("CORDIC PROOF INCOMPLETE\n");
    return 2;
  }
  std::printf("CORDIC PROOF PASS\n");
  return 0;
}
