# ============================================================================
# config.mk : flow settings of the release 1.2 ECO
# ============================================================================

# The release settings, with the sources taken from the patched copy.
include flow/tsa_top/config.mk

ECO_SOURCE                     = build/eco/source
export VERILOG_FILES           = $(ECO_SOURCE)/rtl/lib/tsa_log_ram.v \
                                 $(ECO_SOURCE)/rtl/lib/tsa_clock_gate.v \
                                 $(ECO_SOURCE)/rtl/lib/tsa_sync.v \
                                 $(ECO_SOURCE)/rtl/lib/tsa_reset_sync.v \
                                 $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.v))
