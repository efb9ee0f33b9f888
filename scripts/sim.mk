# Netlist simulations

SIM_BUILD ?= $(CURDIR)/build/sim
LANE_NETLIST ?= $(CURDIR)/build/dict_lane/results/asap7/dict_lane/base/6_final.v
CLUSTER_NETLIST ?= $(CURDIR)/build/dict_cluster/results/asap7/dict_cluster/base/6_final.v
SIM_TIMEOUT ?= 3600

# Cluster source: the netlists, or the RTL to try the cluster benches
SIM_CLUSTER_FROM ?= netlist
sim_CLUSTER_netlist = --lane-netlist $(LANE_NETLIST) --cluster-netlist $(CLUSTER_NETLIST)
sim_CLUSTER_rtl = --rtl
sim_CLUSTER = $(if $(sim_CLUSTER_$(SIM_CLUSTER_FROM)),$(sim_CLUSTER_$(SIM_CLUSTER_FROM)),\
  $(error SIM_CLUSTER_FROM must be netlist or rtl))

sim_DRIVER = python3 $(CURDIR)/scripts/netlist_sim.py --build $(SIM_BUILD) --timeout $(SIM_TIMEOUT)
sim_CASES = $(CURDIR)/tests/cases/netlist
sim_COMMA := ,

# Run a check that must fail with a given fault
#   $(1) run name, $(2) driver arguments, $(3) pattern of the fault in its log
sim_expect_failure = mkdir -p $(SIM_BUILD); \
  echo "== $(1): expected to fail"; \
  if $(sim_DRIVER) $(2) --name $(1) > $(SIM_BUILD)/$(1).log 2>&1; then \
    echo "FAIL: $(1) passed, see $(SIM_BUILD)/$(1).log"; exit 1; \
  elif grep -Eq '$(3)' $(SIM_BUILD)/$(1).log; then \
    grep -E '$(3)' $(SIM_BUILD)/$(1).log | head -n 3; \
    echo "PASS: $(1) is rejected, see $(SIM_BUILD)/$(1).log"; \
  else \
    tail -n 20 $(SIM_BUILD)/$(1).log; \
    echo "FAIL: $(1) failed without the expected fault, see $(SIM_BUILD)/$(1).log"; exit 1; \
  fi

.PHONY: cell-x cell-x-bad reset-x-lane reset-x-cluster reset-x-bad reset-x-cluster-bad latency-cluster latency-bad

# X behaviour of every kit cell model
cell-x:
	$(sim_DRIVER) cell-x --name cell-x

# Model that reads an unknown input as 0
cell-x-bad:
	@$(call sim_expect_failure,cell-x-bad,cell-x --models $(sim_CASES)/cell_x_optimistic.v,\
	  FAIL cell-x ANDOPTIMISTIC_ASAP7_75t_L: output 0 known with input 0 unknown)

# Four-state reset, lane alone
reset-x-lane:
	$(sim_DRIVER) reset-x --level lane --lane-netlist $(LANE_NETLIST) --name reset-x-lane

# Four-state reset, cluster with its lanes
reset-x-cluster:
	$(sim_DRIVER) reset-x --level cluster $(sim_CLUSTER) --name reset-x-cluster-$(SIM_CLUSTER_FROM)

# Lane with ring_rst_n never asserted, which leaves ring_out unknown
reset-x-bad:
	@$(call sim_expect_failure,reset-x-bad,reset-x --level lane --lane-netlist $(LANE_NETLIST) \
	  --settings $(sim_CASES)/reset_x_no_ring_reset.txt,FAIL reset-x ring_out x+ unknown)

# Cluster with a 4-cycle ring reset, whose release comes before ring_out is cleared
reset-x-cluster-bad:
	@$(call sim_expect_failure,reset-x-cluster-bad-$(SIM_CLUSTER_FROM),reset-x --level cluster $(sim_CLUSTER) \
	  --settings $(sim_CASES)/reset_x_ring_reset_4.txt,FAIL reset-x ring_out x+ unknown after ring_clk edge 4)

# Latency counts against the bounds
latency-cluster:
	$(sim_DRIVER) latency --level cluster $(sim_CLUSTER) --name latency-cluster-$(SIM_CLUSTER_FROM)

# Page bus bound set one below its count
latency-bad:
	@$(call sim_expect_failure,latency-bad-$(SIM_CLUSTER_FROM),latency --level cluster $(sim_CLUSTER) \
	  --settings $(sim_CASES)/latency_page_bound_3.txt,COUNT page bus (west|east) half: [0-9]+ cycles$(sim_COMMA) bound 3$(sim_COMMA) FAIL)
