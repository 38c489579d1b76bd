# Simulator command of the own checks

OWN_SIM_THREADS ?= 3

# Four-state run of the unknown-output testbench, timing checks and specify paths off
XCHECK_SIM = $(SIM_TOOL) sim -f {filelist} --top {top} --seed 1 -nospecify \
	--threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS)
