# PLACE AND ROUTE TOOL
PNR_EXE := $(shell command -v laypnr)
PNR_THREADS ?= 8

# Stock flow stages run on laypnr, which reads OpenROAD's commands and databases.
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE)

# Own scripts on a saved database
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit
