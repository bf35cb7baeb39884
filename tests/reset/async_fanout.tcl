# Async clear fan-out netlist

yosys -import
set work $::env(FANOUT_WORK)
set top $::env(FANOUT_TOP)
set libraries $::env(FANOUT_LIBS)
set files $::env(FANOUT_FILES)

# Record the instance tree, one module for each instance
foreach library $libraries {
  read_liberty -lib $library
}
read_slang --keep-hierarchy --top $top {*}$files
hierarchy -top $top
write_json $work/hierarchy.json
design -reset

# Read the macros and the clock gate cell as black boxes
foreach library $libraries {
  read_liberty -lib $library
}
read_slang --top $top {*}$files
hierarchy -top $top

# Lower processes and memories to flops
yosys proc
memory
flatten
opt_expr
opt_clean
tee -o $work/stat.txt stat
write_json $work/flat.json
