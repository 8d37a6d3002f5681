# Tools of the flow and the options that every run of them takes

THREADS ?= 4

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# The constraints may source sign-off's helper scripts, so synthesis may read from their folder.
SYNTH_RUN = $(SYNTH) tools/synth.tcl -threads $(THREADS) -sdc_dir /opt/signoff
PNR_RUN   = $(PNR) -exit -no_splash -threads $(THREADS)
VIEW_RUN  = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Layout stages source this file, when it is set, for options of the tool's own.
LAYOUT_HOOKS := tools/layout_hooks.tcl
