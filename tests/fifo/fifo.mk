# formal check of the link FIFO's reset handshake
FIFO_DIR ?= build/fifo

.PHONY: fifo-formal fifo-formal-bad

fifo-formal:
	sh tests/fifo/run_formal.sh rtl/link_fifo.v $(FIFO_DIR)/rtl pass

# the frozen RTL of cb83fee must fail the same check
fifo-formal-bad:
	sh tests/fifo/run_formal.sh tests/fifo/link_fifo_frozen.v $(FIFO_DIR)/frozen fail
