// The file is always opened at time 0, and a window is taken as the difference of two runs.
// A file opened later counts a transition for each bit that is high when it opens, and a second
// file in the same run loses what came before the first one closed.

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"

#ifndef VM_PREFIX
#define VM_PREFIX Vroc_tb
#define VM_PREFIX_INCLUDE "Vroc_tb.h"
#endif
#include VM_PREFIX_INCLUDE

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // +saif=FILE +saif_end_ns=T +saif_depth=N
    std::string name;
    double end_ns = -1.0;
    int depth = 99;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg.rfind("+saif=", 0) == 0)
            name = arg.substr(6);
        else if (arg.rfind("+saif_end_ns=", 0) == 0)
            end_ns = std::atof(arg.c_str() + 13);
        else if (arg.rfind("+saif_depth=", 0) == 0)
            depth = std::atoi(arg.c_str() + 12);
    }
    if (!name.empty() && end_ns < 0.0) {
        std::printf("ERROR +saif=FILE needs +saif_end_ns=T\n");
        return 1;
    }

    const std::unique_ptr<VM_PREFIX> top{new VM_PREFIX{context.get(), "TOP"}};
    const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t end_ticks = static_cast<uint64_t>(end_ns * ticks_per_ns + 0.5);

    // without a file the bench runs to its end
    VerilatedSaifC saif;
    bool open = !name.empty();
    if (open) {
        top->trace(&saif, depth);
        saif.open(name.c_str());
    }

    while (!context->gotFinish()) {
        top->eval();
        if (open) {
            saif.dump(context->time());
            if (context->time() >= end_ticks) {
                saif.close();
                open = false;
                std::printf("ACTIVITY %s closed at %.3f ns\n", name.c_str(), context->time() / ticks_per_ns);
                break;
            }
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // the bench prints its window times rounded to the nanosecond
    if (open && end_ticks <= context->time() + ticks_per_ns) {
        saif.close();
        open = false;
        std::printf("ACTIVITY %s closed at %.3f ns, the end of the run\n", name.c_str(),
                    context->time() / ticks_per_ns);
    }
    if (open) {
        std::printf("ERROR the run ended at %.3f ns, before %.3f ns\n", context->time() / ticks_per_ns, end_ns);
        return 1;
    }
    return 0;
}
