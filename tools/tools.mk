# the installed synthesis, layout and equivalence tools, and the scripts that hold their own commands
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT := laypnr -exit
EQUIVALENCE := python3 tools/equiv.py
RESET_SIM := bash tools/reset_sim.sh
ECO_PROVE := python3 tools/eco_prove.py
MUTANT_PROOFS := python3 tools/mutant_proofs.py
