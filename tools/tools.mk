# tool command lines, included by the Makefile

THREADS ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# synthesis runs tools/synth.tcl, which takes its settings from the environment
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# the router runs flow scripts, with its own commands in the hooks file
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# a testbench run: $(call simulate,FILES,LIBRARY_FILES,TOP,SEED,PLUSARGS), at the bench's 1 ns / 1 ps where a file sets none
simulate = $(SIM_EXE) sim --timescale 1ns/1ps $(1) $(addprefix -v ,$(2)) --top $(3) --seed $(4) $(5)

EQUIV = $(EQUIV_EXE)
