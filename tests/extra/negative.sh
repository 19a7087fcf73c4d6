#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

RTL_SOURCE=${RTL_DIR:-rtl}
WORK=${1:-build/negative}
mkdir -p "$WORK"

# PART k/n runs every n-th entry from the k-th, so that parts can run side by side in their own folders.
PART=${NEGATIVE_PART:-1/1}
part_index=${PART%/*}
part_count=${PART#*/}
if ! [[ "$part_index" =~ ^[0-9]+$ && "$part_count" =~ ^[0-9]+$ ]] || [ "$part_index" -lt 1 ] ||
    [ "$part_index" -gt "$part_count" ]; then
    echo "negative: NEGATIVE_PART is k/n with 1 <= k <= n, not '$PART'" >&2
    exit 2
fi
entry=0

failed=0
passed=0

# Copies the RTL and edits one file of the copy, darter_bank.v unless named, with one perl expression.
mutant() {
    local name=$1 expression=$2 file=${3:-darter_bank.v}
    rm -rf "$WORK/$name"
    mkdir -p "$WORK/$name"
    cp -r "$RTL_SOURCE" "$WORK/$name/rtl"
    perl -0pi -e "$expression" "$WORK/$name/rtl/$file"
    if cmp -s "$RTL_SOURCE/$file" "$WORK/$name/rtl/$file"; then
        echo "negative: could not make $name from $RTL_SOURCE/$file" >&2
        exit 2
    fi
}

# Runs one test of a bench on a mutant at clk_core 10 ns, or at PERIOD ns where it is set, which must fail with a
# log line that matches the pattern. The error limit is raised so that the bench's own checks report after the
# probes have.
expect_failure() {
    local bench=$1 name=$2 test=$3 pattern=$4
    entry=$((entry + 1))
    [ $(( (entry - 1) % part_count + 1 )) -eq "$part_index" ] || return 0
    local period=${PERIOD:-10}
    local log result what
    what="$bench $test${DESIGN:+ ($DESIGN)}${PERIOD:+ at $PERIOD ns}${BUTTERFLIES:+ with NUM_BFLY $BUTTERFLIES}"
    if [ "$bench" = extra ]; then
        log="$WORK/$name/extra/$period/run.$test.probed.log"
        RTL_DIR="$WORK/$name/rtl" EXTRA_BUILD="$WORK/$name/extra" RUN_ARGS=+verilator+error+limit+1000 \
            EXTRA_VARIANTS=probed PERIODS=$period scripts/run_extra.sh "$test" > "$WORK/$name/$test.out" 2>&1
        result=$?
    else
        log="$WORK/$name/bench/$period/run.$test.log"
        RTL_DIR="$WORK/$name/rtl" BENCH_BUILD="$WORK/$name/bench" PERIODS=$period NUM_BFLY=${BUTTERFLIES:-2} \
            scripts/run_bench.sh "$test" > "$WORK/$name/$test.out" 2>&1
        result=$?
    fi
    if [ "$result" -eq 0 ]; then
        echo "FAIL $name, $what: passed"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$log" 2>/dev/null; then
        echo "FAIL $name, $what: failed, but no line matches '$pattern' (see $log)"
        failed=$((failed + 1))
    else
        echo "ok   $name, $what: $(grep -E -m1 -- "$pattern" "$log" | cut -c1-160)"
        passed=$((passed + 1))
    fi

    # Each damaged copy builds to about 300 MB, and only its logs are kept.
    rm -rf "$WORK/$name/extra/probed" "$WORK/$name/bench/obj"
}

# MUTANTS
# A port gate stuck open or stuck closed, a write gate whose enable comes one cycle late, and port 0 pins that
# fall to zero when the port is idle, as they did before the held copy.
mutant write_gate_open 's/(u_write_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(1'"'"'b1)/s'
mutant read_gate_closed 's/(u_read_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(1'"'"'b0)/s'
mutant write_gate_late 's/(u_write_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(late_enable)/s;
    s/(\n\s*darter_clkgate u_write_clkgate)/\n  reg late_enable;\n  always \@(posedge clk) late_enable <= !csb0;\n$1/s'
mutant held_broken 's/\.addr0(\s*)\(addr0\)/.addr0$1(csb0 ? 9'"'"'d0 : addr0)/; s/\.din0(\s*)\(din0\)/.din0$1(csb0 ? 32'"'"'d0 : din0)/'

# Group gates of the held write address and data stuck open or stuck closed.
for kind in address data; do
    mutant ${kind}_gate_open 's/(u_'$kind'_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(1'"'"'b1)/s' darter_xbar.v
    mutant ${kind}_gate_closed 's/(u_'$kind'_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(1'"'"'b0)/s' darter_xbar.v
done

# A data gate that also opens for window writes, an address gate that opens for engine and ingress writes only,
# both enables a cycle late, and group gates that do not pass the scan clock in shift.
mutant window_data_gate 's/(u_data_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(write_next[held])/s' darter_xbar.v
mutant address_gate_no_window \
    's/(u_address_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(data_write_next[held])/s' darter_xbar.v
mutant group_gates_late 's/(\n\s*genvar held;)/\n  reg [7:0] late_write_next;\n  reg [7:0] late_data_write_next;\n  always \@(posedge clk) begin\n    late_write_next <= write_next;\n    late_data_write_next <= data_write_next;\n  end\n$1/;
    s/(u_address_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(late_write_next[held])/s;
    s/(u_data_clkgate\s*\([^;]*?\.enable\s*)\([^\n]*\)/${1}(late_data_write_next[held])/s' darter_xbar.v
mutant group_gates_no_shift 's/(u_address_clkgate\s*\([^;]*?\.test_enable\s*)\([^\n]*\)/${1}(1'"'"'b0)/s;
    s/(u_data_clkgate\s*\([^;]*?\.test_enable\s*)\([^\n]*\)/${1}(1'"'"'b0)/s' darter_xbar.v

# The write select moved into the group behind the address gate, where it can only ever load "selected", and a
# write select that keeps its value in reset.
mutant select_in_group 's/\n\s*write_csb <= 8'"'"'hFF;//; s/\n\s*write_csb <= ~write_next;//;
    s/(always \@\(posedge address_clk\) begin\n)/$1        write_csb[held] <= !rst_n || !write_next[held];\n/' darter_xbar.v
mutant select_not_reset 's/\n\s*write_csb <= 8'"'"'hFF;//' darter_xbar.v

# The crossbar's window collision test with the ingress write inverted, which no port shows.
mutant ingress_write_inverted 's/(wire ingress_write\s*=\s*)(ing_wr_valid && ing_wr_ready);/$1!($2);/' darter_xbar.v

# Ingress's spare register that never hands back, hands back the partial stage's product or beat number in place
# of its own, never fills, also fills behind a refused request with no result after it, or lets the queue pop while
# it is full.
mutant spare_no_hand_back 's/(if \(request_taken\) begin\s*held_valid <= )1'"'"'b0;/${1}1'"'"'b1;/' darter_ingress.v
mutant spare_wrong_word 's/(request_samples_next = request_from_held \? )held_samples/${1}product/' darter_ingress.v
mutant spare_wrong_beat 's/(request_beat_next = request_from_held \? )held_beat/${1}partial_beat/' darter_ingress.v
mutant spare_never_fills 's/held_valid <= partial_valid;/held_valid <= 1'"'"'b0;/' darter_ingress.v
mutant spare_fills_empty 's/held_valid <= partial_valid;/held_valid <= 1'"'"'b1;/' darter_ingress.v
mutant spare_pop_while_full 's/\.read_pop\(advance & rst_n\)/.read_pop(rst_n)/' darter_ingress.v

# A three-butterfly dispatcher that stops after the first group of a stage.
mutant three_stops_early 's/(position <= position - 2'"'"'d1;\s*order <= next_order;\s*)if \(last_group\)/${1}if (!(last_group))/' \
    darter_addrgen.v

# RUNS
expect_failure bench write_gate_open window 'write_clk had [0-9]+ rising edges with port 0 not selected'
expect_failure bench read_gate_closed window 'read_clk had 0 rising edges with port 1 selected'
expect_failure extra write_gate_open first_access_armed 'BENCH FAIL first beat after ARMED: [0-9]+ port clock edges'
expect_failure extra write_gate_open core_reset_pass 'BENCH FAIL rst_core_n low in the range pass'
expect_failure extra read_gate_closed window_gate_closed 'BENCH FAIL cell 0x[0-9a-f]+ in bank [0-7], ARMED: read'
expect_failure extra write_gate_late first_access_armed 'BENCH FAIL first beat after ARMED, receiver'
expect_failure extra held_broken held_inputs 'port 0 pins moved from [0-9a-f]+ to 0+ after a write'
for kind in address data; do
    expect_failure bench ${kind}_gate_open window "group $kind gate passed [1-9][0-9]* edges at an edge that starts (no write|a window write)"
    expect_failure bench ${kind}_gate_closed window "group $kind gate passed 0 edges at an edge that starts an? (engine|window)"
    expect_failure extra ${kind}_gate_open first_access_armed "group $kind gate passed [1-9][0-9]* edges at an edge that starts no write"
    expect_failure extra ${kind}_gate_closed first_access_armed "group $kind gate passed 0 edges at an edge that starts an engine or ingress write"
done
expect_failure extra window_data_gate window_write_armed 'group data gate passed 1 edges at an edge that starts a window write'
expect_failure extra address_gate_no_window window_write_armed \
    'BENCH FAIL cell 0x[0-9a-f]+ in bank [0-7], read after its window write in ARMED'
expect_failure extra address_gate_no_window ingress_window_adjacent \
    'BENCH FAIL beat [0-9]+, cell 0x[0-9a-f]+ written by (ingress|the window)'
expect_failure extra group_gates_late engine_write_gap \
    'BENCH FAIL (cell 0x[0-9a-f]+ in bank [0-7] after the snapshot|detection word)'
expect_failure extra group_gates_late held_inputs 'group address gate passed 0 edges at an edge that starts an'
expect_failure extra data_gate_closed engine_write_gap \
    'BENCH FAIL (cell 0x[0-9a-f]+ in bank [0-7] after the snapshot|detection word)'
expect_failure extra group_gates_no_shift shift_gates_closed 'group address gate passed 0 edges at an edge that starts a shift cycle'
expect_failure extra select_in_group window_write_armed 'BENCH FAIL cell 0x[0-9a-f]+ in bank [0-7], read after its window write'
expect_failure extra select_in_group core_reset_write_pending 'BENCH FAIL cell 0x[0-9a-f]+ in bank [0-7]'
expect_failure extra select_not_reset core_reset_write_pending 'BENCH FAIL cell 0x[0-9a-f]+ in bank [0-7] reads'
expect_failure extra ingress_write_inverted window_meets_ingress 'BENCH FAIL window read of cell 0x[0-9a-f]+ (reached port 1 [0-9]+ edges after|met an ingress write)'

# The spare register fills only at clk_core 12.5 ns, and its faults are run there. A copy that fills it behind
# every refused request repeats the beat in the spare, which only the probed build's count of writes sees, and it
# fills at 10 ns too.
PERIOD=12.5 expect_failure extra spare_no_hand_back ingress_spare_fill \
    'BENCH FAIL round [0-9]+, beat [0-9]+, receiver [0-7]: read 0x80008000, expected'
PERIOD=12.5 expect_failure extra spare_wrong_word ingress_spare_fill \
    'BENCH FAIL round [0-9]+, beat 19, receiver [67]: read 0x[0-9a-f]+, expected'
PERIOD=12.5 expect_failure extra spare_wrong_beat ingress_spare_fill \
    'BENCH FAIL round [0-9]+, beat 19, receiver [67]: read 0x80008000, expected'
PERIOD=12.5 expect_failure extra spare_never_fills ingress_spare_fill \
    'BENCH FAIL round [0-9]+, beat 19, receiver [67]: read 0x80008000, expected'
PERIOD=12.5 expect_failure extra spare_pop_while_full ingress_spare_fill \
    'BENCH FAIL round [0-9]+, beat 2[0-9], receiver [0-7]: read 0x[0-9a-f]+, expected'
PERIOD=12.5 expect_failure extra spare_fills_empty ingress_spare_fill \
    'BENCH FAIL round [0-9]+, beat [0-9]+, receiver [0-7]: cell 0x[0-9a-f]+ written 2 times'
expect_failure extra spare_fills_empty ingress_spare_fill \
    'BENCH FAIL the spare register filled in [1-9][0-9]* cycles with pushes more than two clk_core cycles apart'

# The same group gate faults in the 64-bin configuration, whose crossbar is the same file.
DESIGN=designs/darter_rsp_short.json expect_failure bench address_gate_open window \
    'group address gate passed [1-9][0-9]* edges at an edge that starts (no write|a window write)'
DESIGN=designs/darter_rsp_short.json expect_failure extra group_gates_no_shift shift_gates_closed \
    'group address gate passed 0 edges at an edge that starts a shift cycle'

# The three-butterfly dispatch exists only with NUM_BFLY 3.
BUTTERFLIES=3 expect_failure bench three_stops_early workload 'workload snapshot_timeout \[scene_a\]: .*no trailer'

echo "$passed failed as expected, $failed did not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
