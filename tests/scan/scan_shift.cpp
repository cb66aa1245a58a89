#include <cstdio>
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

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  std::vector<std::string> args;
  for (int index = 1; index < argc; index++)
    if (argv[index][0] != '+')
      args.push_back(argv[index]);
  if (args.size() < 3) {
    fprintf(stderr, "usage: %s PATTERN OUTPUT CLK_QUARTER,PCLK_QUARTER ...\n", argv[0]);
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
    int clk_quarter = 0;
    int pclk_quarter = 0;
    if (sscanf(args[phase].c_str(), "%d,%d", &clk_quarter, &pclk_quarter) != 2) {
      fprintf(stderr, "bad phase %s\n", args[phase].c_str());
      return 2;
    }
    fprintf(output, "phase %d %d\n", clk_quarter, pclk_quarter);

    // a period is four quarters, and each clock rises in its own quarter and stays high for two
    auto quarter = [&](int step) {
      top->clk = ((step - clk_quarter) & 3) < 2;
      top->pclk = ((step - pclk_quarter) & 3) < 2;
      top->eval();
      context->timeInc(1);
    };

    // both resets low with the clocks running
    top->rst_n = 0;
    top->presetn = 0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++)
      for (int step = 0; step < 4; step++)
        quarter(step);

    // scan_out is sampled and scan_in changes in the third quarter, away from every rising edge
    for (size_t cycle = 0; cycle < pattern.size(); cycle++) {
      for (int step = 0; step < 4; step++) {
        if (step == 2) {
          fprintf(output, "%02x\n", top->scan_out);
          top->rst_n = 1;
          top->presetn = 1;
          top->scan_in = pattern[cycle];
        }
        quarter(step);
      }
    }
  }

  fclose(output);
  top->final();
  return 0;
}
