# SYNTHESIS
# The script reads the kit and settings from the environment that make exports.
SYNTHESIZE := gatesyn tools/synth.tcl

# LAYOUT
# --no-guess ends a run, with a non-zero exit, at any name in the constraints that matches nothing
# and at anything else the tool would otherwise drop or guess.
LAYOUT = STAGE_SCRIPT=$(1) laypnr -exit -threads $(THREADS) --no-guess tools/stage.tcl

# EQUIVALENCE
EQUIVALENCE := tools/equivalence.sh

# A mutant's netlist against the unmutated RTL; exit 1 is a difference, 2 no answer.
MUTANT_EQUIVALENCE := tools/mutant_equivalence.sh

# GATE-LEVEL SIMULATION
# Four states from X, the kit's cell models without their specify blocks; $(1) is the bench's top.
GATE_SIM = poppy sim -nospecify --threads 4 --top $(1)

# TOP BENCH
# The top testbench at register-transfer level, for the runs that sign-off does not make.
BENCH_SIM := poppy sim --timescale 1ns/1ps --top gingham_trk_tb

# UNIT BENCHES
# The unit benches of tests/unit, at register-transfer level.
UNIT_SIM := poppy sim

# VERSIONS
# Part of every stamp, so a new tool redoes the steps that it runs.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# ROUTED TIMING
# One mode at one corner on a routed database, on $(1) threads
ROUTED_TIMING_SESSION = STAGE_SCRIPT=flow/routed_timing.tcl laypnr -exit -threads $(1) --no-guess tools/stage.tcl
