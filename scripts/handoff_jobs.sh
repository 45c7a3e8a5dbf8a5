# ------------------------------------------------------------------------------
# handoff_jobs.sh : a small pool of tool sessions for the hand-off scripts
# ------------------------------------------------------------------------------
# Sourced. job NAME COMMAND... starts a session in the background with its
# output in $log_dir/NAME.log and waits while $jobs sessions run; each one's
# exit code goes to $log_dir/NAME.rc. finish waits for all and lists those
# that failed.

job() {
    local name=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    ( "$@" > "$log_dir/$name.log" 2>&1; echo $? > "$log_dir/$name.rc" ) &
}

finish() {
    wait
    local failed=0 rc
    for rc in "$log_dir"/*.rc; do
        if [ "$(cat "$rc")" != 0 ]; then
            echo "FAIL  $(basename "$rc" .rc): exit $(cat "$rc"), see ${rc%.rc}.log"
            failed=1
        fi
    done
    return $failed
}
