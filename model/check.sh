#!/bin/sh
# Protocol model checks

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=4
# Address space of a checker, in KB
memory=4194304
failed=0

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur not found; install the Debian package rumur" >&2
    exit 1
fi
mkdir -p "$build"

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
run() {
    name=$1
    model=$2
    expect=$3
    shift 3

    # Set the constants in a copy of the model
    cp "$here/$model" "$build/$name.m"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$build/$name.m"; then
            echo "model: $name: no constant $constant in $model" >&2
            failed=1
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
    done

    # Generate, compile and run the checker
    echo "model: $name ($model $*)"
    if ! rumur --threads "$threads" --output "$build/$name.c" \
            "$build/$name.m" > "$build/$name.gen.log" 2>&1; then
        cat "$build/$name.gen.log" >&2
        failed=1
        return
    fi
    if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
        failed=1
        return
    fi
    start=$(date +%s)
    (ulimit -v "$memory" && exec "$build/$name") > "$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -h "states, " "$build/$name.log" | tr -s ' \t' ' ')

    if [ "$expect" = pass ]; then
        if [ $status -eq 0 ] \
                && grep -q "No error found" "$build/$name.log"; then
            echo "model: $name passed in ${seconds} s:$explored"
        else
            echo "model: $name FAILED, see $build/$name.log" >&2
            grep -A 2 "error trace for\|violated" "$build/$name.log" >&2
            failed=1
        fi
    else
        if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
            echo "model: $name found the fault in ${seconds} s: $expect"
        else
            echo "model: $name did NOT report \"$expect\"," \
                 "see $build/$name.log" >&2
            failed=1
        fi
    fi
}

crossing="CHECK_COMMANDS=false CHECK_CROSSING=true"
pairs="BLOCK_0=4 MAX_BLOCK=4 LOW_DEPTH=5 HIGH_DEPTH=5 MAX_DEPTH=5 RECONFIGURE=false"
quiet="CHECK_LIVENESS=false"
wide="LOW_DEPTH=7 HIGH_DEPTH=13 MAX_DEPTH=13 FIRST_DEPTH=7"
chain="HIGH_DEPTH=5 MAX_DEPTH=5"
window="INPUT_WINDOW=true CHECK_BOUNDS=false CHECK_TURNS=false"
window_wide="$window WINDOW=16 PATHS=1 DRAIN_0=2 COMMANDS=2 BACKPRESSURE=false"
seamless="PATHS=3 DRAIN_0=3 DRAIN_1=2 DRAIN_2=0 COMMANDS=0 BACKPRESSURE=false"
three="PATHS=3 DRAIN_0=2 DRAIN_1=1 DRAIN_2=1 COMMANDS=0 BACKPRESSURE=false"
four="PATHS=4 DRAIN_0=2 DRAIN_1=1 DRAIN_2=1 DRAIN_3=1 COMMANDS=0 BACKPRESSURE=false"
debt="DRAIN_1=1 COMMANDS=0 CHECK_BOUNDS=false CHECK_TURNS=false"
waits="CHECK_BOUNDS=false CHECK_TURNS=false"

if [ "${1:-}" = faults ]; then
    # One thread gives the shortest counterexample, the same on every run
    threads=1

    # Message model
    run messages_alloc_while_drain ima_messages.m \
        "no pending map is allocated while its path waits or drains" \
        FAULT_ALLOC_WHILE_DRAIN=true
    run messages_switch_keeps_active ima_messages.m \
        "no lookup matches two entries" \
        FAULT_SWITCH_KEEPS_ACTIVE=true
    run messages_restart_before_empty ima_messages.m \
        "old map freed while it still holds bytes" \
        FAULT_RESTART_BEFORE_EMPTY=true
    run messages_no_drain_slots ima_messages.m \
        "deadlock" \
        FAULT_NO_DRAIN_SLOTS=true
    run messages_config_write ima_messages.m \
        "every map owns exactly its pages" \
        FAULT_CONFIG_WRITE_WHILE_COMMITTED=true
    run messages_move_bank_in_use ima_messages.m \
        "a page that is not free lies in a bank of its owner's direction" \
        FAULT_MOVE_BANK_IN_USE=true
    run messages_move_bank_in_use_lookup ima_messages.m \
        "a lookup in its direction's banks finds what a full search finds" \
        CHECK_PAGE_OWNERS=false FAULT_MOVE_BANK_IN_USE=true
    run messages_take_after_reset ima_messages.m \
        "access performed after it was answered with pslverr" \
        $crossing FAULT_TAKE_REQUEST_AFTER_RESET=true
    run messages_flag_synchronized ima_messages.m \
        "OKAY for an access that a core reset had already cleared" \
        $crossing FAULT_FLAG_SYNCHRONIZED_ONLY=true
    run messages_fresh_acknowledge ima_messages.m \
        "liveness property \"the crossing can return to idle\" violated" \
        $crossing FAULT_FLAG_NEEDS_FRESH_ACKNOWLEDGE=true
    run messages_no_settle ima_messages.m \
        "acknowledge rises while the front end has no request" \
        $crossing FAULT_NO_SETTLE_AFTER_APB_RESET=true

    # Pipeline model
    run pipeline_prefetch_at_stage_1 ima_pipeline.m \
        "data: fill byte sent by a path that has run longer" \
        $pairs $quiet FAULT_PREFETCH_AT_STAGE_1=true
    run pipeline_no_forward ima_pipeline.m \
        "data: fill byte sent by a path that has run longer" \
        $quiet FAULT_NO_FORWARD=true
    run pipeline_no_forward_watched ima_pipeline.m \
        "data: the due byte is not sent" \
        $quiet FAULT_NO_FORWARD=true CHECK_FILL=false
    run pipeline_no_forward_order ima_pipeline.m \
        "order: the watched byte leaves before an earlier byte" \
        $quiet FAULT_NO_FORWARD=true CHECK_FILL=false CHECK_DATA=false
    run pipeline_forward_any_path ima_pipeline.m \
        "data: fill byte sent by a path that has run longer" \
        $quiet RECONFIGURE=false SECOND_PATH=1 FAULT_FORWARD_ANY_PATH=true
    run pipeline_event_at_stage_1 ima_pipeline.m \
        "lookup finds no entry" \
        $quiet EVENT_STAGE=1
    run pipeline_event_at_stage_3 ima_pipeline.m \
        "lookup finds no entry" \
        $quiet EVENT_STAGE=3
    run pipeline_shared_bank ima_pipeline.m \
        "ownership: read and write of one cycle in one bank" \
        $quiet FAULT_NEW_MAP_SWAPS_BANKS=true
    run pipeline_no_parity_flip ima_pipeline.m \
        "ownership: read and write of one cycle in one bank" \
        $quiet FAULT_NO_PARITY_FLIP=true
    run pipeline_no_parity_flip_upstream ima_pipeline.m \
        "ownership: read and write of one cycle in one bank" \
        $quiet $wide DIRECTION=1 FAULT_NO_PARITY_FLIP=true
    run pipeline_flip_not_accumulated ima_pipeline.m \
        "ownership: read and write of one cycle in one bank" \
        $quiet $chain FAULT_FLIP_NOT_ACCUMULATED=true
    run pipeline_ring_role ima_pipeline.m \
        "data: a byte is sent in a slot that is not its own" \
        $pairs $quiet FAULT_RING_ROLE_BY_ARRIVAL=true
    run pipeline_no_bubbles ima_pipeline.m \
        "a byte leaves a map that holds none" \
        $quiet FAULT_NO_BUBBLES=true
    run pipeline_switched_map_sends_fill ima_pipeline.m \
        "data: fill byte sent by a path that has run longer" \
        $quiet FAULT_SWITCHED_MAP_SENDS_FILL=true
    run pipeline_no_drain_slots ima_pipeline.m \
        "liveness property \"path 0 can always return to RUN\" violated" \
        WATCH=false FAULT_NO_DRAIN_SLOTS=true
    run pipeline_filler_into_new_map ima_pipeline.m \
        "order: the watched byte leaves before an earlier byte" \
        $quiet DIRECTION=1 FAULT_FILLER_INTO_NEW_MAP=true
    run pipeline_switch_ends_with_old_map ima_pipeline.m \
        "read of a location that was never written" \
        $quiet DIRECTION=1 FAULT_SWITCH_ENDS_WITH_OLD_MAP=true
    run pipeline_upstream_drain_bubbles ima_pipeline.m \
        "data: no fill byte where the due byte precedes the path's start" \
        $quiet DIRECTION=1 FIRST_DEPTH=11 FAULT_UPSTREAM_DRAIN_BUBBLES=true

    # Slot model
    run slots_command_pays_nothing ima_slots.m \
        "ready is low for the debt under the window input" \
        $window BACKPRESSURE=false COMMANDS=1 FAULT_COMMAND_PAYS_NOTHING=true
    run slots_debt_without_room ima_slots.m \
        "ready is low for the debt in two cycles with room of SHARE" \
        $debt FAULT_DEBT_WITHOUT_ROOM=true
    run slots_unregistered_room ima_slots.m \
        "a slot enters a full output buffer" \
        $debt FAULT_UNREGISTERED_ROOM=true
    run slots_limit_high ima_slots.m \
        "SHARE \* C >= n - T fails" \
        $debt "LIMIT=T+1"
    run slots_limit_low ima_slots.m \
        "ready is low for the debt under the window input" \
        $window BACKPRESSURE=false COMMANDS=1 "LIMIT=T-1"
    run slots_short_payment ima_slots.m \
        "ready is low for the debt under the window input" \
        $window BACKPRESSURE=false COMMANDS=1 FAULT_SHORT_PAYMENT=true
    run slots_debt_kept ima_slots.m \
        "ready is low for the debt under the window input" \
        $window BACKPRESSURE=false COMMANDS=1 FAULT_DEBT_KEPT=true
    run slots_drains_first ima_slots.m \
        "a drain slot goes ahead of a path at its boundary" \
        $three CHECK_BOUNDS=false CHECK_TURNS=false FAULT_DRAINS_FIRST=true
    run slots_pointer_fixed ima_slots.m \
        "turn rule: a draining path gets too many slots between two of another" \
        PATHS=2 DRAIN_0=3 DRAIN_1=3 COMMANDS=0 BACKPRESSURE=false \
        CHECK_BOUNDS=false FAULT_POINTER_FIXED=true
    run slots_wait_shown_late ima_slots.m \
        "a path at its boundary takes at most WAIT_SLOT_LIMIT control slots" \
        $three $waits FAULT_WAIT_SHOWN_LATE=true
else
    run messages_commands ima_messages.m pass
    run messages_same_direction ima_messages.m pass DIRECTIONS=1
    run messages_crossing ima_messages.m pass $crossing
    run pipeline_reconfigure ima_pipeline.m pass $quiet
    run pipeline_progress ima_pipeline.m pass WATCH=false
    run pipeline_chain ima_pipeline.m pass $quiet $chain
    run pipeline_upstream ima_pipeline.m pass $quiet DIRECTION=1 FIRST_DEPTH=11
    run pipeline_upstream_wide ima_pipeline.m pass $quiet $wide DIRECTION=1
    run pipeline_two_paths ima_pipeline.m pass \
        $quiet WATCH=false RECONFIGURE=false SECOND_PATH=1
    run pipeline_pairs ima_pipeline.m pass $pairs $quiet
    run pipeline_pairs_upstream ima_pipeline.m pass $pairs $quiet DIRECTION=1
    run slots_window ima_slots.m pass $window COMMANDS=1
    run slots_window_wide ima_slots.m pass $window_wide
    run slots_backpressure ima_slots.m pass COMMANDS=1
    run slots_seamless ima_slots.m pass $seamless CHECK_TURNS=false
    run slots_three_paths ima_slots.m pass $three TURN_LIMIT=3

    # The same with four draining paths: about 63 million states of 39 bytes
    memory=8388608
    run slots_four_paths ima_slots.m pass $four TURN_LIMIT=3
    memory=4194304

    # The turn limit of two fails with three draining paths, so the plan gives three
    run slots_turns_plan ima_slots.m \
        "turn rule: a draining path gets too many slots between two of another" \
        $three CHECK_BOUNDS=false
    run slots_turns_plan_four ima_slots.m \
        "turn rule: a draining path gets too many slots between two of another" \
        $four CHECK_BOUNDS=false

    # Slots for a path at its boundary
    run slots_wait_three_paths ima_slots.m pass $three $waits WAIT_SLOT_LIMIT=3
    run slots_wait_backpressure ima_slots.m pass COMMANDS=1 $waits WAIT_SLOT_LIMIT=3
    run slots_wait_seamless ima_slots.m pass $seamless $waits WAIT_SLOT_LIMIT=3

    # A path alone at its boundary takes three slots, so a limit of two fails
    run slots_wait_limit_two ima_slots.m \
        "a path at its boundary takes at most WAIT_SLOT_LIMIT control slots" \
        $three $waits WAIT_SLOT_LIMIT=2
fi

if [ $failed -ne 0 ]; then
    echo "model: FAILED" >&2
    exit 1
fi
echo "model: all runs as expected"
