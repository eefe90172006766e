# Patch logic of the ECO, synthesized alone. Inputs taken at
# flip-flop outputs arrive early. Inputs taken at a register's D pin or a clock
# gate's enable arrive late in the cycle, and the outputs that replace them
# must follow quickly, so their logic is built for delay.

# The core clock is taken 200 ps short, because the estimate by which small
# logic is built reads its wires far shorter than the spine's placement gives
foreach {clock period} {clk 600 hclk 2500} {
    if {[llength [get_ports -quiet $clock]] == 0} {
        continue
    }
    create_clock -name $clock -period $period [get_ports $clock]
    set_input_delay 150 -clock $clock [get_ports -quiet -filter "direction == input" \
        {reset *_n *_n[*] search_limit* request_data* haddr* hsel htrans_nonidle hready hsize* hwdata* hresetn}]
    set_input_delay 300 -clock $clock [get_ports -quiet -filter "direction == input" \
        {full_next read_data_next* state*_next error_next}]

    # The merge table's open and release events end its longest paths
    set_input_delay 420 -clock $clock [get_ports -quiet -filter "direction == input" {entry*_push channel_load}]
    set_output_delay 60 -clock $clock [get_ports -quiet -filter "direction == output" \
        {full_next_limited read_data_next_with_limit* state*_next_mapped error_next_mapped request_*_next*}]
    set_output_delay 300 -clock $clock [get_ports -quiet -filter "direction == output" \
        {queue_ready search_limit* request_data*}]
}
