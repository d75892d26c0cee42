#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST REPORT_DIR" >&2
    exit 2
fi
netlist=$(realpath -m "$1")
report_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
icg_model=$root/tb/unit/asap7_icg_model.sv

mkdir -p "$report_dir"
report=$report_dir/reset_four_state.txt
work=$report_dir/work
rm -rf "$work"
mkdir -p "$work"
: >"$report"

fail() {
    echo "FAIL $*" | tee -a "$report"
    echo "reset_four_state: cannot run on $netlist" | tee -a "$report"
    exit 1
}

for file in "$netlist" "$icg_model" "$kit/fakeram_256x64.v"; do
    [ -s "$file" ] || fail "missing $file"
done
for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "missing $tool"
done

# cell models for the three flavours
# Each flop and latch output gets 10 ps so that a zero-delay clock tree, whose
# buffers still take delta cycles, never lets a flop see its neighbour's new value.
own_cells=$(grep -ohE '^\s*module\s+\w+' "$icg_model" | awk '{print $2}' | tr '\n' ' ')
for group in AO INVBUF OA SEQ SIMPLE; do
    sources=("$kit"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)
    [ ${#sources[@]} -eq 1 ] && [ -s "${sources[0]}" ] || fail "expected one $group model in $kit/stdcell, found ${sources[*]}"
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${sources[0]}" |
            awk -v skip="$own_cells" '
                BEGIN { split(skip, names, " "); for (i in names) own[names[i]] = 1 }
                /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name in own) }
                !dropping { print }
                /^endmodule/ { dropping = 0 }' >"$work/cells_${group}_$flavour.v"
    done
done
for flavour in R L SL; do
    sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$work/cells_SEQ_$flavour.v"
    delayed=$(grep -c 'buf #0.01' "$work/cells_SEQ_$flavour.v" || true)
    [ "$delayed" -ge 20 ] || fail "only $delayed flop outputs delayed in the $flavour sequential models"
done

# the kit's bank model ORs a write into the old word, and its specify block is
# beyond iverilog
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^\s*specify/,/^\s*endspecify/d' \
    "$kit/fakeram_256x64.v" >"$work/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v" || fail "write statement of $kit/fakeram_256x64.v not found"

# masters without a model: tap, fill and decap cells have no ports
defined=$(cat "$work"/cells_*.v "$icg_model" "$work/fakeram_256x64.v" | grep -oE '^\s*module\s+\w+' | awk '{print $2}' | sort -u)
masters=$({ grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(' "$netlist" || true; } |
    awk '$1 != "module" { print $1 }' | sort -u)
[ -n "$masters" ] || fail "no cell instances found in $netlist"
missing=$(comm -13 <(echo "$defined") <(echo "$masters"))
: >"$work/physical_cells.v"
unknown=()
for master in $missing; do
    if [[ $master =~ ^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$ ]]; then
        echo "module $master; endmodule" >>"$work/physical_cells.v"
    else
        unknown+=("$master")
    fi
done
[ ${#unknown[@]} -eq 0 ] || fail "no model for ${unknown[*]}"

cat >"$work/reset_four_state_tb.sv" <<'EOF'
`timescale 1ns/1ps
module reset_four_state_tb;

    localparam int RESET_CYCLES = 60;
    localparam int RUN_CYCLES = 120;
    localparam int OUTPUTS = 15;
    localparam int CONTROLS = 11;

    logic core_clk = 0;
    logic ring_clk = 0;
    logic core_rst_n = 0;
    logic ring_rst_n = 0;

    wire         costs_tready;
    wire         prefetch_tready;
    wire  [39:0] results_tdata;
    wire         results_tvalid;
    wire         results_tlast;
    wire         results_tuser;
    wire  [63:0] writeback_tdata;
    wire         writeback_tvalid;
    wire         writeback_tlast;
    wire         writeback_tuser;
    wire  [7:0]  scan_out;
    wire         mv_out_valid;
    wire  [31:0] mv_out_data;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;

    tdf dut (
        .core_clk         (core_clk),
        .ring_clk         (ring_clk),
        .core_rst_n       (core_rst_n),
        .ring_rst_n       (ring_rst_n),
        .costs_tdata      (272'd0),
        .costs_tvalid     (1'b0),
        .costs_tready     (costs_tready),
        .costs_tlast      (1'b0),
        .costs_tuser      (1'b0),
        .prefetch_tdata   (64'd0),
        .prefetch_tvalid  (1'b0),
        .prefetch_tready  (prefetch_tready),
        .prefetch_tlast   (1'b0),
        .prefetch_tuser   (1'b0),
        .results_tdata    (results_tdata),
        .results_tvalid   (results_tvalid),
        .results_tready   (1'b1),
        .results_tlast    (results_tlast),
        .results_tuser    (results_tuser),
        .writeback_tdata  (writeback_tdata),
        .writeback_tvalid (writeback_tvalid),
        .writeback_tready (1'b1),
        .writeback_tlast  (writeback_tlast),
        .writeback_tuser  (writeback_tuser),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out),
        .mv_in_valid      (1'b0),
        .mv_in_data       (32'd0),
        .mv_out_valid     (mv_out_valid),
        .mv_out_data      (mv_out_data),
        .ring_in_valid    (1'b0),
        .ring_in_data     (8'd0),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data)
    );

    always #0.5 core_clk = ~core_clk;
    always #5 ring_clk = ~ring_clk;

    string names [OUTPUTS] = '{
        "costs_tready", "prefetch_tready", "results_tvalid", "results_tlast", "results_tuser",
        "writeback_tvalid", "writeback_tlast", "writeback_tuser", "mv_out_valid", "ring_out_valid",
        "scan_out", "results_tdata", "writeback_tdata", "mv_out_data", "ring_out_data"};

    // outputs that the port table holds at 0 in reset
    bit zero_in_reset [OUTPUTS] = '{1, 1, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 0, 0, 0};

    int widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 8, 40, 64, 32, 8};

    function automatic string hex(logic [63:0] value, int width);
        string digits;
        digits = $sformatf("%h", value);
        return digits.substr(16 - (width + 3) / 4, 15);
    endfunction

    function automatic logic [63:0] output_value(int index);
        case (index)
            0: return costs_tready;
            1: return prefetch_tready;
            2: return results_tvalid;
            3: return results_tlast;
            4: return results_tuser;
            5: return writeback_tvalid;
            6: return writeback_tlast;
            7: return writeback_tuser;
            8: return mv_out_valid;
            9: return ring_out_valid;
            10: return scan_out;
            11: return results_tdata;
            12: return writeback_tdata;
            13: return mv_out_data;
            14: return ring_out_data;
            default: return 0;
        endcase
    endfunction

    logic [63:0] in_reset [OUTPUTS];
    int unknown_cycles [OUTPUTS];
    real first_unknown [OUTPUTS];

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_cycles[index] = 0;
            first_unknown[index] = -1.0;
        end

        // both resets from power-up, clocks running
        repeat (RESET_CYCLES) @(negedge core_clk);
        for (int index = 0; index < OUTPUTS; index++)
            in_reset[index] = output_value(index);
        #0.25;
        core_rst_n = 1;
        ring_rst_n = 1;

        repeat (RUN_CYCLES) begin
            @(negedge core_clk);
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(output_value(index))) begin
                    if (unknown_cycles[index] == 0)
                        first_unknown[index] = $realtime;
                    unknown_cycles[index]++;
                end
            end
        end

        for (int index = 0; index < OUTPUTS; index++) begin
            string verdict;
            string kind;
            kind = index < CONTROLS ? "control" : "data";
            if (index >= CONTROLS)
                verdict = "DATA";
            else if ($isunknown(in_reset[index]) || unknown_cycles[index] > 0)
                verdict = "FAIL";
            else if (zero_in_reset[index] && in_reset[index] != 0)
                verdict = "FAIL";
            else
                verdict = "PASS";
            $display("%s %s %s in_reset %s at_end %s unknown_cycles %0d first_unknown_ns %0.1f",
                     verdict, names[index], kind, hex(in_reset[index], widths[index]),
                     hex(output_value(index), widths[index]), unknown_cycles[index], first_unknown[index]);
        end
        $display("DONE reset released at %0.2f ns, %0d core_clk cycles watched", RESET_CYCLES + 0.25, RUN_CYCLES);
        $finish;
    end

endmodule
EOF

# compile and run
start=$SECONDS
if ! iverilog -g2012 -s reset_four_state_tb -o "$work/sim.vvp" \
        "$work/reset_four_state_tb.sv" "$icg_model" "$work/fakeram_256x64.v" "$work/physical_cells.v" \
        "$work"/cells_*.v "$netlist" >"$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -n 5 | tee -a "$report"
    fail "iverilog did not compile $netlist, see $work/compile.log"
fi
compiled=$((SECONDS - start))
status=0
timeout 3600 vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/sim.log"

# every line of the simulation must be read
unparsed=$(grep -vE '^(PASS|FAIL|DATA) \S+ (control|data) in_reset |^DONE |^warning: ce_in=|\$finish called at' "$work/sim.log" || true)
[ -z "$unparsed" ] || fail "unparsed simulation output: $(echo "$unparsed" | head -n 1)"
grep -q '^DONE ' "$work/sim.log" || fail "the bench did not finish, see $work/sim.log"
rows=$(grep -cE '^(PASS|FAIL|DATA) ' "$work/sim.log" || true)
[ "$rows" -eq 15 ] || fail "$rows output rows, expected 15"

{
    echo "netlist $netlist"
    echo "both resets low from power-up for 60 core_clk cycles, streams idle, tready high, scan_en and scan_mode 0"
    grep '^DONE ' "$work/sim.log" | sed 's/^DONE //'
    echo "compile $compiled s, simulation $((SECONDS - start - compiled)) s"
    echo "bank accesses with an unknown address or write enable: $(grep -c '^warning: ce_in=' "$work/sim.log" || true)"
    echo
    printf '%-6s %-18s %-8s %-18s %-18s %s\n' verdict output kind in_reset at_end "cycles_unknown (first ns)"
    grep -E '^(PASS|FAIL|DATA) ' "$work/sim.log" | while read -r verdict name kind _ reset_value _ end_value _ cycles _ first; do
        [ "$cycles" -eq 0 ] && first=-
        printf '%-6s %-18s %-8s %-18s %-18s %s (%s)\n' "$verdict" "$name" "$kind" "$reset_value" "$end_value" "$cycles" "$first"
    done
} >>"$report"

failures=$(grep -c '^FAIL ' "$work/sim.log" || true)
cat "$report"
if [ "$failures" -ne 0 ]; then
    echo "reset_four_state: $failures control outputs unknown or not reset on $netlist" | tee -a "$report"
    exit 1
fi
echo "reset_four_state: every control output known after reset on $netlist" | tee -a "$report"
