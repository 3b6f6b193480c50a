# Synthesis of cmmb_sync

yosys -import
set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set lib $::env(LIB_SLOW)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $pattern }

# Read the macro and kit cells as black boxes
read_liberty -lib $::env(SRAM_LIB)
read_liberty -lib $lib

# Elaborate
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove

# Generic synthesis, unit by unit
# Registers are kept through the generic passes so that none is merged with an equal one. A merged
# register leaves the RTL's state without a match in the netlist, and the rtl check's random runs
# then find next states that differ in every register that reads it.
synth -top $design -noabc -run begin:coarse
yosys proc

# Map every array to one register per word before a memory pass can widen it
# opt_mem_widen otherwise joins adjacent words (history_re[16w+j][b] becomes history_re[w][16j+b]),
# and the netlist names then collide with different registers of the RTL.
memory_collect
memory_map
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce}

# Optimize without dropping constant or repeated register bits
# The keep attribute does not stop opt_dff from tying a register with a constant input and no reset
# to that constant, nor wreduce from folding repeated bits into one, so opt keeps don't-care bits
# and wreduce leaves registers alone.
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc t:*dff* %n
peepopt
opt_clean
alumacc
share
opt -keepdc

# Build adders as parallel-prefix trees, since a ripple carry is too slow at the slow corner
# Brent-Kung trees everywhere but in the units whose placed slack needs the shallower Kogge-Stone tree.
if {$::env(FAST_ADDER_UNITS) ne ""} { techmap -map +/techmap.v -map +/choices/kogge-stone.v {*}$::env(FAST_ADDER_UNITS) }
techmap -map +/techmap.v
opt -fast -full -keepdc
techmap
opt -fast -keepdc
opt_clean -purge

# Name every register after the signal that it drives, so equivalence can pair them
yosys rename -wire t:\$_*DFF* t:\$_*DFFE* t:\$_SDFF* t:\$_ALDFF* t:\$_DLATCH*

# Map registers at the slow corner
dfflibmap -liberty $lib {*}$dont_use

# Map logic for area, and for delay only in the units whose placed slack needs it
# ABC's stock script maps to fewer and larger gates in about the same area; the delay script, with
# gate sizing, gave 1.4 times the cells over the whole design.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
if {$::env(DELAY_MAP_UNITS) ne ""} {
    abc -script "+strash;dch;map {D};topo;stime -c;upsize -c {D};dnsize -c {D}" -constr $out/abc.constr \
        -D $::env(CLOCK_PERIOD_PS) -liberty $lib {*}$dont_use {*}$::env(DELAY_MAP_UNITS)
}

# Map the rest, which the first pass left as generic gates
abc -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS) -liberty $lib {*}$dont_use
opt_clean -purge

# Release the registers, and drop those whose outputs nothing reads
setattr -unset keep
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf $::env(PORT_BUFFER) A X
setundef -zero
opt_clean -purge

# Count cells per module before the hierarchy goes
tee -q -o $out/reports/synth_stat.txt stat -liberty $lib -liberty $::env(SRAM_LIB) -top $design

# Name each gate inside its module, so the flat netlist still shows its unit
yosys rename -enumerate -pattern g% t:sky130*

# Flatten and write
# Split the inner buses bit by bit, but keep the ports as buses, so that the netlist binds to the RTL's bench
flatten
opt_clean -purge
splitnets
check -assert
tee -q -o $out/reports/synth_flat_stat.txt stat -liberty $lib -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
