#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vofe.h"
#include "verilated.h"

static const int RESET_CYCLES = 4;

// every input low, then test mode with the shift path selected
static void quiet_inputs(Vofe* top) {
  top->pix_tdata = 0;
  top->pix_tvalid = 0;
  top->pix_tuser = 0;
  top->pix_tlast = 0;
  top->axi_wr_awready = 0;
  top->axi_wr_wready = 0;
  top->axi_wr_bresp = 0;
  top->axi_wr_bvalid = 0;
  top->axi_rd_arready = 0;
  for (int word = 0; word < 4; word++)
    top->axi_rd_rdata[word] = 0;
  top->axi_rd_rresp = 0;
  top->axi_rd_rlast = 0;
  top->axi_rd_rvalid = 0;
  top->res_tready = 0;
  top->apb_paddr = 0;
  top->apb_psel = 0;
  top->apb_penable = 0;
  top->apb_pwrite = 0;
  top->apb_pwdata = 0;
  top->test_mode = 1;
  top->scan_en = 1;
  top->scan_in = 0;
}

static const long PERIOD_PS = 40000;
static const long HALF_PS = PERIOD_PS / 2;

// clk rises at the start of each cycle, pclk OFFSET_PS later (earlier when negative)
static bool level(long time, long offset) {
  long since = ((time - offset) % PERIOD_PS + PERIOD_PS) % PERIOD_PS;
  return since < HALF_PS;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  std::vector<std::string> args;
  for (int index = 1; index < argc; index++)
    if (argv[index][0] != '+')
      args.push_back(argv[index]);
  if (args.size() < 3) {
    fprintf(stderr, "usage: %s PATTERN OUTPUT OFFSET_PS ...\n", argv[0]);
    return 2;
  }

  std::vector<unsigned> pattern;
  std::ifstream pattern_file(args[0]);
  unsigned value;
  while (pattern_file >> std::hex >> value)
    pattern.push_back(value);
  if (pattern.empty()) {
    fprintf(stderr, "no pattern in %s\n", args[0].c_str());
    return 2;
  }
  FILE* output = fopen(args[1].c_str(), "w");
  if (!output) {
    fprintf(stderr, "cannot write %s\n", args[1].c_str());
    return 2;
  }

  auto top = std::make_unique<Vofe>(context.get());
  quiet_inputs(top.get());

  for (size_t phase = 2; phase < args.size(); phase++) {
    char* end = nullptr;
    long offset = strtol(args[phase].c_str(), &end, 10);
    if (*end || offset <= -PERIOD_PS || offset >= PERIOD_PS) {
      fprintf(stderr, "bad phase %s\n", args[phase].c_str());
      return 2;
    }
    fprintf(output, "phase %ld\n", offset);

    // the times in a cycle at which a clock changes, and the tester's point at half the period
    std::vector<long> times = {0, HALF_PS, ((offset % PERIOD_PS) + PERIOD_PS) % PERIOD_PS,
                               ((offset + HALF_PS) % PERIOD_PS + PERIOD_PS) % PERIOD_PS};
    std::sort(times.begin(), times.end());
    times.erase(std::unique(times.begin(), times.end()), times.end());

    top->clk = level(-1, 0);
    top->pclk = level(-1, offset);
    top->eval();

    // each cycle gives scan_out and the probes just after each clock's rising edge
    auto cycle = [&](long start, bool tester, unsigned word) {
      uint64_t clk_probe = 0;
      uint64_t pclk_probe = 0;
      unsigned sampled = 0;
      long now = 0;
      for (long time : times) {
        context->timeInc(time - now);
        now = time;
        // scan_out is sampled and scan_in changes before any edge at the same time
        if (tester && time == HALF_PS) {
          sampled = top->scan_out;
          top->rst_n = 1;
          top->presetn = 1;
          top->scan_in = word;
        }
        bool clk_rises = !top->clk && level(start + time, 0);
        bool pclk_rises = !top->pclk && level(start + time, offset);
        top->clk = level(start + time, 0);
        top->pclk = level(start + time, offset);
        top->eval();
        if (clk_rises)
          clk_probe = top->scan_probe;
        if (pclk_rises)
          pclk_probe = top->scan_probe;
      }
      context->timeInc(PERIOD_PS - now);
      if (tester)
        fprintf(output, "%02x %016llx %016llx\n", sampled, (unsigned long long)clk_probe, (unsigned long long)pclk_probe);
    };

    // both resets low with the clocks running
    top->rst_n = 0;
    top->presetn = 0;
    long start = 0;
    for (int count = 0; count < RESET_CYCLES; count++, start += PERIOD_PS)
      cycle(start, false, 0);

    for (size_t count = 0; count < pattern.size(); count++, start += PERIOD_PS)
      cycle(start, true, pattern[count]);
  }

  fclose(output);
  top->final();
  return 0;
}
