#!/bin/bash
cd "$(dirname "$0")/.."
name=${STEPS_NAME:-steps}
cores=${STEP_CORES:-$(nproc)}
log_dir=${STEP_LOG_DIR:-build/steps/$name}
make_command=${STEP_MAKE:-make}

# STEP LIST
# Each argument is NAME@THREADS[:NEEDS[:AFTER]], with comma-separated step names in NEEDS and AFTER.
declare -a steps
declare -A threads needs follows state note begin elapsed step_of_pid
for spec in "$@"; do
    IFS=: read -r head need_list after_list extra <<< "$spec"
    step=${head%@*}
    count=${head#*@}
    if [[ $head != *@* || -z $step || ! $count =~ ^[1-9][0-9]*$ || -n $extra || -n ${state[$step]} ]]; then
        echo "$name: bad step '$spec', expected NAME@THREADS[:NEEDS[:AFTER]] with a new name"
        exit 2
    fi
    steps+=("$step")
    threads[$step]=$count
    needs[$step]=${need_list//,/ }
    follows[$step]=${after_list//,/ }
    state[$step]=waiting
done
if [ ${#steps[@]} -eq 0 ]; then
    echo "$name: no steps given"
    exit 2
fi
mkdir -p "$log_dir" || exit 2

start=$(date +%s)
clock() {
    local seconds=$(( $(date +%s) - start ))
    printf "%3d:%02d" $((seconds / 60)) $((seconds % 60))
}

running=0
used=0

# Each step runs in a process group of its own, so that an interrupt stops all of its tools.
set -m
stop_all() {
    for pid in "${!step_of_pid[@]}"; do
        kill -TERM -- "-$pid" 2>/dev/null
    done
    echo "$name: stopped"
    exit 130
}
trap stop_all INT TERM

launch() {
    local step=$1
    begin[$step]=$(date +%s)
    state[$step]=running
    $make_command --no-print-directory "$step" > "$log_dir/$step.log" 2>&1 < /dev/null &
    step_of_pid[$!]=$step
    running=$((running + 1))
    used=$((used + ${threads[$step]}))
    local unit=threads
    [ "${threads[$step]}" -eq 1 ] && unit=thread
    echo "$(clock) start $step, ${threads[$step]} $unit"
}

# A step whose needed step failed, or that names no step of the list, fails unrun.
refuse() {
    local step=$1 reason=$2
    state[$step]=failed
    note[$step]="not run: $reason"
    elapsed[$step]=-
    echo "not run: $reason" > "$log_dir/$step.log"
    echo "$(clock) FAIL  $step, not run: $reason"
}

finish() {
    local step=$1 status=$2
    elapsed[$step]=$(( $(date +%s) - ${begin[$step]} ))
    running=$((running - 1))
    used=$((used - ${threads[$step]}))
    if [ "$status" -eq 0 ]; then
        state[$step]=passed
        echo "$(clock) pass  $step in ${elapsed[$step]} s"
    else
        state[$step]=failed
        note[$step]="exit code $status"
        echo "$(clock) FAIL  $step in ${elapsed[$step]} s, exit code $status; last lines of $log_dir/$step.log:"
        tail -n 30 "$log_dir/$step.log" | sed 's/^/      | /'
    fi
}

# SCHEDULE
# Steps start in list order once they are free to, while the running steps leave room for their
# threads; a step larger than the machine runs alone.
echo "$name: ${#steps[@]} steps, at most $cores threads at once, logs in $log_dir"
while :; do
    changed=1
    while [ $changed = 1 ]; do
        changed=0
        for step in "${steps[@]}"; do
            [ "${state[$step]}" = waiting ] || continue
            ready=1
            reason=""
            for other in ${needs[$step]}; do
                case ${state[$other]} in
                    passed) ;;
                    failed) reason="needs $other, which failed"; break ;;
                    "") reason="needs $other, which is no step"; break ;;
                    *) ready=0 ;;
                esac
            done
            if [ -z "$reason" ]; then
                for other in ${follows[$step]}; do
                    case ${state[$other]} in
                        passed|failed) ;;
                        "") reason="follows $other, which is no step"; break ;;
                        *) ready=0 ;;
                    esac
                done
            fi
            if [ -n "$reason" ]; then
                refuse "$step" "$reason"
                changed=1
            elif [ $ready = 1 ] && { [ $running -eq 0 ] || [ $((used + ${threads[$step]})) -le "$cores" ]; }; then
                launch "$step"
                changed=1
            fi
        done
    done
    [ $running -gt 0 ] || break
    wait -n -p pid
    status=$?
    [ -n "$pid" ] || continue
    finish "${step_of_pid[$pid]}" $status
    unset "step_of_pid[$pid]"
done

# SUMMARY
for step in "${steps[@]}"; do
    if [ "${state[$step]}" = waiting ]; then
        state[$step]=failed
        note[$step]="not run: waits on a step that waits on it"
        elapsed[$step]=-
        echo "not run: waits on a step that waits on it" > "$log_dir/$step.log"
    fi
done
echo
printf "%-22s %7s %7s %9s  %s\n" step threads start "wall (s)" result
passed=0
failed=0
failures=""
for step in "${steps[@]}"; do
    if [ -n "${begin[$step]}" ]; then
        offset=$(( ${begin[$step]} - start ))
        at=$(printf "%d:%02d" $((offset / 60)) $((offset % 60)))
    else
        at="-"
    fi
    if [ "${state[$step]}" = passed ]; then
        passed=$((passed + 1))
        result=pass
    else
        failed=$((failed + 1))
        failures="$failures $step"
        result="FAIL, ${note[$step]}"
    fi
    printf "%-22s %7s %7s %9s  %s\n" "$step" "${threads[$step]}" "$at" "${elapsed[$step]}" "$result"
done
total=$(( $(date +%s) - start ))
echo "wall time $total s ($(( total / 60 )) min $(( total % 60 )) s)"
if [ -n "$failures" ]; then
    echo "failed steps:$failures"
fi
echo "$name: $passed passed, $failed failed"
test "$failed" -eq 0
