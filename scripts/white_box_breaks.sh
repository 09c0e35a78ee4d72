#!/bin/bash
# White-box checks against broken copies of the design

set -uo pipefail
cd "$(dirname "$0")/.."

# The four-state simulator compiles a copy in seconds, against about two
# minutes for the two-state build, so it is the default here.
simulators="${SIMULATORS:-four}"
work=build/white_box_breaks
failed=0

rm -rf "$work"
mkdir -p "$work"

# Copy the sources to $work/$1 and point its file lists at the copy
copy_sources() {
    local copy="$work/$1"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    sed -i -E "s#^rtl/#$copy/rtl/#" "$copy"/rtl/*.f
}

# Run one test on a copy: $1 copy, $2 test. The log name follows make sim.
run_test() {
    make --no-print-directory sim TB_RTL_LIST="$work/$1/rtl/graph_cluster.f" TB_BUILD="$work/$1/tb" \
        TEST="$2" SIMULATORS="$simulators" > "$work/$1/make_$2.log" 2>&1
}

log_of() {
    echo "$work/$1/tb/logs/test=$2.$simulators.log"
}

# the unbroken copy must pass every test that the breaks use, with each check judged
copy_sources unbroken
for test in four_state directed link_skew; do
    if run_test unbroken "$test"; then
        echo "breaks: unbroken, $test: PASS"
        grep -h 'white-box:' "$(log_of unbroken "$test")" | sed -e 's/^cycle [0-9]*: /    /'
    else
        echo "breaks: unbroken, $test: FAIL (see $work/unbroken/make_$test.log)"
        failed=$((failed + 1))
    fi
done

# Break a copy with one sed edit and require the check's own ERROR line:
# $1 name, $2 check, $3 test, $4 file under rtl/, $5 sed script
break_copy() {
    local name=$1 check=$2 test=$3 file=$4 edit=$5
    copy_sources "$name"
    sed -i -E "$edit" "$work/$name/rtl/$file"
    if cmp -s "rtl/$file" "$work/$name/rtl/$file"; then
        echo "breaks: $name: the edit changed nothing in $file"
        failed=$((failed + 1))
        return
    fi
    run_test "$name" "$test"
    local line
    line=$(grep -m 1 -E "^ERROR cycle [0-9]+ $check:" "$(log_of "$name" "$test")" 2>/dev/null)
    if [ -n "$line" ]; then
        echo "breaks: $name ($test): caught by $check"
        echo "    $line"
    else
        echo "breaks: $name ($test): NOT caught by $check (see $(log_of "$name" "$test"))"
        failed=$((failed + 1))
    fi
}

# write an entry back with one gather still counted
break_copy count_one_left alloc_count_zero directed tile/update_buffer.sv \
    "s/old_valid\[e\] && count\[e\] == '0;/old_valid[e] \&\& count[e] <= COUNT_BITS'(1);/"

# report an entry free until its old value arrives
break_copy free_before_old_value old_request_entry_allocated four_state tile/update_buffer.sv \
    "s/assign entry_free = ~allocated;/assign entry_free = ~allocated | ~old_valid;/"

# clock the walker registers while a request waits as well as at its grant
break_copy walker_clock_while_waiting weight_read_follows_gather directed tile/access_unit.sv \
    "s/\.enable\(setup \| walker_grant \| !reset_n\)/.enable(setup | walker_request_valid | !reset_n)/"

# tie tile 1's scan enable, and with it its chunk gate's test enable, to 1
break_copy tile1_chunk_gate_test chunk_gate_opens four_state graph_cluster.sv \
    "/dae_tile u_tile1 \(/,/\);/ s/\.scan_en\(scan_en\)/.scan_en(1'b1)/"

# invert channel 3's response flit enable
break_copy channel3_flit_enable rsp_flit_loads link_skew spine/spine_response.sv \
    "s/assign flit_enable = mem_rsp_valid\[c\] \|\| !rst_n;/assign flit_enable = (c == 3) ^ (mem_rsp_valid[c] || !rst_n);/"

# hold each new clock gate open in every cycle
break_copy pending_gate_open pending_gate_opens four_state tile/offset_prefetch.sv \
    "s/\.enable\(frontier_load \| consume \| !reset_n\)/.enable(1'b1)/"

break_copy vertex_gate_open vertex_gate_opens four_state tile/offset_prefetch.sv \
    "s/\.enable\(consume \| !reset_n\)/.enable(1'b1)/"

break_copy request_gate_open request_gate_opens four_state tile/offset_prefetch.sv \
    "s/\.enable\(stage_start \| stage_end \| !reset_n\)/.enable(1'b1)/"

break_copy changed_gate_open changed_gate_opens four_state tile/access_unit.sv \
    "s/\.enable\(frontier_load \| writeback_done \| !reset_n\)/.enable(1'b1)/"

break_copy count_gate_open count_gate_opens four_state tile/update_buffer.sv \
    "s/\.enable\(alloc_hit\[e\] \| issue_hit \| accumulate_hit \| !reset_n\)/.enable(1'b1)/"

break_copy weight_flag_gate_open weight_flag_gate_opens four_state tile/gather_queue.sv \
    "s/\.enable\(reserve_valid \| weight_issue_valid \| \|weight_hit \| !reset_n\)/.enable(1'b1)/"

break_copy flit_gate_open flit_gate_opens four_state tile/request_arbiter.sv \
    "s/\.enable\(send \| !reset_n\)/.enable(1'b1)/"

# invert the reset term of channel 1's response port gate, as the surviving mutant does
break_copy response_gate_reset_inverted response_gate_opens four_state tile/dae_tile.sv \
    "s/\.enable\(port_valid\[c\] \| !reset_n\)/.enable(port_valid[c] | (c == 1 ? reset_n : !reset_n))/"

# hold channel 1's response port gate open, so that only edges outside reset differ
break_copy response_gate_open response_gate_opens four_state tile/dae_tile.sv \
    "s/\.enable\(port_valid\[c\] \| !reset_n\)/.enable(port_valid[c] | c == 1 | !reset_n)/"

# load the free request slot in every cycle, as before its gate took the valid
break_copy request_slot_every_cycle request_slot_gate_opens four_state spine/spine_req_fifo.sv \
    "s/assign write_enable = \(req_valid \&\& /assign write_enable = (/"

if [ "$failed" -ne 0 ]; then
    echo "breaks: FAIL, $failed not caught or not run"
    exit 1
fi
echo "breaks: PASS, every break caught by its own check"
