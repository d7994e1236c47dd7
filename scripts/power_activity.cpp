// -----------------------------------------------------------------------------
// power_activity.cpp: workload run that writes net activity as SAIF
// -----------------------------------------------------------------------------
#include "Vpower_activity.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

int main(int argc, char** argv) {
    std::string saif_file;
    for (int index = 1; index < argc; ++index) {
        if (std::strncmp(argv[index], "+saif=", 6) == 0) saif_file = argv[index] + 6;
    }
    if (saif_file.empty()) {
        std::fprintf(stderr, "power_activity: no +saif=FILE given\n");
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<Vpower_activity>(context.get());
    auto saif = std::make_unique<VerilatedSaifC>();
    model->trace(saif.get(), 99);
    saif->open(saif_file.c_str());

    // Nets are sampled at each clock edge only. The netlist has no delays,
    // so a net settles once in each half cycle, and sampling every time step
    // of the bench as well gave the same activity from 40% more samples.
    int clock = -1;
    uint64_t samples = 0;
    while (!context->gotFinish()) {
        model->eval();
        if (model->clock != clock) {
            clock = model->clock;
            saif->dump(context->time());
            ++samples;
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();
    saif->close();

    if (!context->gotFinish()) {
        std::fprintf(stderr, "power_activity: the bench stopped without $finish\n");
        return 1;
    }
    std::printf("POWER ACTIVITY samples %llu end_ps %llu\n", static_cast<unsigned long long>(samples),
                static_cast<unsigned long long>(context->time()));
    return 0;
}
