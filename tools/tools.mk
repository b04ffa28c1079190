# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# The router runs OpenROAD's Tcl. Its databases are read back only by itself,
# so layouts pass to the open tools as DEF.
LAYOUT = laypnr -exit

# The router's tree builder spends skew on setup slack unless -max_skew bounds
# it, and it copies clock gates unless told not to.
CTS_OPTIONS = -max_skew 0.15 -no_gate_clones

# Setup repair gives up on every end once the worst one is out of reach, and
# the host-out ports look out of reach in a session with both corners loaded.
# It is told to close the ends within reach, and that area is cheap here.
REPAIR_CONFIG = -close_reachable 1 -area_per_period 30 -disable_buffer_pruning 1

# Messages of the router for a constraint whose object list came out empty.
UNMATCHED_CONSTRAINT = STA-036[0-9]|STA-0471

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
EQUIVALENCE = bash tools/equivalence.sh

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
