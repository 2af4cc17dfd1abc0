# formal checks of the reset synchronizer, of the link FIFO under split reset sampling, and of the
# registers that drive the FIFO's resets
RESET_DIR ?= build/reset

.PHONY: reset-formal reset-formal-bad

reset-formal:
	sh tests/reset/run_formal.sh $(RESET_DIR)/rtl pass

# broken copies of the synchronizer, the FIFO and the top must each be refused
reset-formal-bad:
	sh tests/reset/run_formal.sh $(RESET_DIR)/bad fail
