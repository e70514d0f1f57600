# ==============================================================================
# config.mk  ORFS synthesis settings of the qru block
# ==============================================================================

export DESIGN_NAME        = qru
export DESIGN_NICKNAME    = qru
export PLATFORM           = asap7

export VERILOG_FILES      = $(QRU_SOURCES)
export SDC_FILE           = $(QRU_ROOT)/constraints/qru_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner and threshold voltage. LVT comes first, so flops and clock buffers
# are LVT. With SLVT also offered, synthesis of run 010's RTL placed at
# -125.3 ps and -21.1 ns against -165.6 ps and -47.8 ns, at 14.8% SLVT.
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT

# Memory macros
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ABC mapping by its area script, with buffering and sizing to the period
export ABC_CLOCK_PERIOD_IN_PS = 889
export ABC_AREA          ?= 1
export ADDER_MAP_FILE    ?=
export SYNTH_ARGS        ?= -noabc
