# tool commands and their own settings; the flow and the constraints stay tool-neutral

SYNTH_CMD := gatesyn
PNR_CMD   := laypnr -exit
STA_CMD   := openroad -exit -no_init
VIEW_CMD  := openroad -exit -no_init -no_splash
GDS_CMD   := klayout -zz

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

SYNTH_VERSION_CMD := gatesyn --version
PNR_VERSION_CMD   := laypnr -version
PNR_SLICE_SETTINGS := tools/pnr_slice.tcl
PNR_TOP_SETTINGS := tools/pnr_top.tcl
FLAT_CMD := laypnr -exit
