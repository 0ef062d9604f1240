# ---------------------------------------------------------------------------
# checks.mk : partition utilization and chip channel checks
# ---------------------------------------------------------------------------

# The routed partition and the placed chip, until the chip is routed
CHANNELS_PARTITION_DEF ?= $(CHANNEL_RESULTS)/6_final.def
CHANNELS_CHIP_DEF      ?= $(TOP_RESULTS)/3_place.def
CHANNELS_LEFS           = $(sort $(TOP_LEFS) $(SYNTH_LEF_FILES))
CHANNELS_BAD_DEF        = $(BUILD)/bad_channels.def

.PHONY: check-channels test-check-channels

check-channels: $(CHANNELS_PARTITION_DEF) $(CHANNELS_CHIP_DEF)
	python3 scripts/check_channels.py --def $(CHANNELS_PARTITION_DEF) $(CHANNELS_CHIP_DEF) --lef $(CHANNELS_LEFS)

# The check passes on the chip as placed, misses on a copy with one
# partition moved 20 um (exit 1), and stops on a missing file (exit 2).
test-check-channels: $(CHANNELS_CHIP_DEF)
	python3 scripts/check_channels.py --def $(CHANNELS_CHIP_DEF) --lef $(CHANNELS_LEFS)
	python3 tests/faults/move_partition.py $(CHANNELS_CHIP_DEF) $(CHANNELS_BAD_DEF)
	python3 scripts/check_channels.py --def $(CHANNELS_BAD_DEF) --lef $(CHANNELS_LEFS); test $$? -eq 1
	python3 scripts/check_channels.py --def $(BUILD)/no_such.def --lef $(CHANNELS_LEFS); test $$? -eq 2
