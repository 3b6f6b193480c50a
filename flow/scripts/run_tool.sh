#!/bin/sh
# Stage tool run

make_pid=$1
log=$2
command=$3

# Read the signals that make catches
caught() {
    sed -n 's/^SigCgt:[[:space:]]*//p' /proc/$make_pid/status 2>/dev/null
}
make_caught=$(caught)

# Start the tool in a session of its own, so that one kill ends it and its children
setsid sh -c "$command" > "$log" 2>&1 &
tool=$!

# Pass on the signals of a terminal, which no longer reach the tool's own session
trap 'kill -TERM -$tool 2>/dev/null' INT HUP TERM

# End the tool once make quits or stops catching a signal
# Signalled alone, GNU make passes SIGTERM to the recipe's shell only, and on SIGINT or SIGHUP waits for
# the recipe without passing anything on, so an OpenROAD session outlived a stopped make by 15 minutes.
# Make's handler of such a signal first resets it to the default, so /proc shows one signal fewer caught.
(
    while [ "$(caught)" = "$make_caught" ]; do sleep 1; done
    echo "run_tool.sh: make was stopped, ending the tool" >> "$log"
    kill -TERM -$tool 2>/dev/null
) &
watcher=$!

# Wait for the tool, and again when a trapped signal cut the wait short
wait $tool
status=$?
if [ $status -gt 128 ] && kill -0 $tool 2>/dev/null; then
    wait $tool
    status=$?
fi
kill $watcher 2>/dev/null
exit $status
