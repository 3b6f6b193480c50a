# Libraries and corners for the OpenROAD stages

set_thread_count $::env(THREADS)

# Read the kit and macro views unless a database brought them
# The SRAM view is the run-time copy with a gate area on each input pin, for antenna repair.
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF_RUN)
}

# Slow and fast corners
# The SRAM has only a typical view, read at both under two library names.
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(LIB_SLOW)
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB_RUN_SLOW)
read_liberty -corner ff_n40C_1v95 $::env(LIB_FAST)
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB_RUN_FAST)
