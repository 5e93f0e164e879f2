# simulator and timing commands of the project's own checks
CHECK_SIM ?= poppy sim --threads 2 -f {files} --top {top} --seed {seed}
CHECK_GATE_SIM ?= poppy sim -nospecify --threads 3 -f {files} --top {top} --seed {seed}
CHECK_STA ?= laypnr -exit -no_init -threads 3 {script}
export CHECK_SIM CHECK_GATE_SIM CHECK_STA

# one run of the testbench in the simulator: make sim TEST=workload
TEST ?= workload
.PHONY: sim
sim:
	poppy sim --threads 4 -f tb/files.f --top ebp_tb +test=$(TEST) +period_ns=0.833

# one run of the testbench on a file list: $(call bench_run,FILES,PLUSARGS)
bench_run = poppy sim --threads 4 -f $(1) --top ebp_tb $(2) +period_ns=0.833
