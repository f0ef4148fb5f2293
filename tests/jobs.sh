# Bench job pool for the unit suites

# Open the pool with $1 slots, or join the caller's
# A script started by another one that opened a pool takes its slots from
# that pool through JOBS_FD, so nested suites never run more benches at once
# than the outer jobs setting.
jobs_open() {
    local count=$1 fifo
    if [ -n "${JOBS_FD:-}" ] && [ -p "/dev/fd/$JOBS_FD" ]; then
        jobs_slots="the calling runner's slots"
        return 0
    fi
    case "$count" in
        ''|*[!0-9]*|0) echo "FAIL jobs setting '$count' is not a positive count"; return 1 ;;
    esac
    fifo=$(mktemp -u "${TMPDIR:-/tmp}/jobs.XXXXXX")
    mkfifo "$fifo" || return 1
    exec {JOBS_FD}<> "$fifo"
    rm -f "$fifo"
    export JOBS_FD
    jobs_slots="$count at a time"
    printf '+%.0s' $(seq "$count") >&"$JOBS_FD"
}

# Run every named job through the pool, $1 folder, $2 runner, then names
# The runner gets the job name and counts its own failures in $failures. Each
# job's output is printed whole when it ends. A job that exits before it
# writes its count is a failure, and jobs_failures holds the sum.
jobs_run() {
    local folder=$1 runner=$2
    shift 2
    local name pids=() token
    mkdir -p "$folder"
    for name in "$@"; do
        rm -f "$folder/$name.out" "$folder/$name.count"
    done
    for name in "$@"; do
        if ! read -r -n 1 -u "$JOBS_FD" token; then
            echo "  FAIL  the job pool closed before $name started"
            break
        fi
        (
            # Give the slot back when a time-out stops the suite, so that
            # the other suites on the pool do not wait for it forever.
            trap 'printf + >&"$JOBS_FD"; exit 1' TERM
            started=$(date +%s)
            (
                failures=0
                "$runner" "$name"
                echo "$failures" > "$folder/$name.count"
            ) > "$folder/$name.out" 2>&1
            trap - TERM
            printf + >&"$JOBS_FD"
            flock "$folder/print.lock" sh -c 'echo "-- $1, $2 s"; cat "$3"' sh \
                "$name" "$(( $(date +%s) - started ))" "$folder/$name.out"
        ) &
        pids+=($!)
    done
    wait "${pids[@]}"

    jobs_failures=0
    local count
    for name in "$@"; do
        count=$(cat "$folder/$name.count" 2> /dev/null)
        case "$count" in
            ''|*[!0-9]*)
                echo "  FAIL  $name ended without a result, see $folder/$name.out"
                jobs_failures=$((jobs_failures + 1)) ;;
            *)
                jobs_failures=$((jobs_failures + count)) ;;
        esac
    done
}
