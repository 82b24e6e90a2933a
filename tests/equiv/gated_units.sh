# Netlists with bank group units

cut_wires=(stage_full read_ready head_data result_done folding obuf_data)

# Elaborate, cut and ungate: prepare_netlist FOLDER STEM TOP "READ COMMAND" UNIT...
# Cut the outputs of each unit's staging and MAC free. They reach the unit's control only
# through read_ready, stage_full, result_done and folding, so a free value covers every real
# one. Then move each flop behind a unit's clock gate to clk with the gate's enable, which the
# latch holds for the rising edge. This is exact with test_enable low, and the solver sees a
# single clock.
prepare_netlist() {
    local folder=$1 stem=$2 top=$3 read_command=$4
    shift 4
    local units=("$@")
    local unit cell count

    # Elaborate and cut
    {
        echo "$read_command"
        echo "hierarchy -top $top"
        echo "proc"
        for unit in "${units[@]}"; do
            echo "select -assert-count ${#cut_wires[@]} ${cut_wires[*]/#/w:$unit.}"
            echo "cutpoint ${cut_wires[*]/#/w:$unit.}"
        done
        echo "flatten"
        echo "memory_map"
        echo "opt -fast"
        echo "dffunmap"
        echo "opt_clean"
        echo "select -assert-none t:\$mem_v2 t:\$sdff t:\$dffe t:\$adff t:\$aldff t:\$dffsr %u %u %u %u %u"
        echo "select -assert-count ${#units[@]} t:\$dlatch"
        echo "select -assert-none t:\$dff r:CLK_POLARITY=0 %i"
        echo "cd $top"
        for unit in "${units[@]}"; do
            echo "rename -enumerate -pattern ${unit}_gated_% w:$unit.gated_clk %co:+[CLK] t:\$dff %i"
            echo "tee -q -o ${stem}_$unit.txt select -list c:${unit}_gated_*"
        done
        echo "cd"
        echo "write_rtlil ${stem}_stage1.il"
    } >"$folder/${stem}_elaborate.ys"
    if ! (cd "$folder" && yosys -q -l "${stem}_elaborate.log" "${stem}_elaborate.ys" >/dev/null 2>&1); then
        echo "elaboration failed, see $folder/${stem}_elaborate.log"
        return 1
    fi
    for unit in "${units[@]}"; do
        count=$(wc -l <"$folder/${stem}_$unit.txt")
        if ((count == 0)); then
            echo "no flop found behind the clock gate of $unit"
            return 1
        fi
        echo "$stem: $count flop cells behind the clock gate of $unit"
    done

    # Move the gated flops to clk with the gate's enable
    {
        echo "read_rtlil ${stem}_stage1.il"
        echo "cd $top"
        for unit in "${units[@]}"; do
            while read -r cell; do
                cell=${cell#*/}
                echo "chtype -set gated_flop $cell"
                echo "connect -port $cell EN $unit.clock_enable"
                echo "connect -port $cell CLK clk"
            done <"$folder/${stem}_$unit.txt"
        done
        echo "cd"
        echo "techmap -map gated_flop.v t:gated_flop"
        echo "opt_clean"
        echo "select -assert-none t:\$dlatch"
        echo "select -assert-none t:\$dff t:\$dffe %u w:clk %co:+[CLK] %d"
        echo "check -assert"
        echo "write_rtlil $stem.il"
    } >"$folder/${stem}_ungate.ys"
    if ! (cd "$folder" && yosys -q -l "${stem}_ungate.log" "${stem}_ungate.ys" >/dev/null 2>&1); then
        echo "clock gate replacement failed, see $folder/${stem}_ungate.log"
        return 1
    fi
}
