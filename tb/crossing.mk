# crossings between pclk and clk

.PHONY: crossing-hold

crossing-hold:
	BUILD_DIR=$(BUILD)/cdc/unit tests/unit/cdc/run.sh
