# Lane 0 write data delay

# Delay dram_dq_out[0], the earliest bit of lane 0, by one small buffer ahead of its port buffer.
# The project's lane check measured its offset against DQS at -1.001 ns at the slow corner, 1 ps
# past the -1.0 ns limit, with 0.245 ns to spare on the late side of the lane.
set block [ord::get_db_block]
set port_net [[$block findBTerm {dram_dq_out[0]}] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq ""} { error "eco: no driver of dram_dq_out\[0\]" }
lassign [$port_buffer getLocation] x y
insert_buffer -load_pins [list "[$port_buffer getName]/A"] -buffer_cell sg13g2_buf_1 \
    -buffer_name eco_lane0_dq0 -net_name eco_lane0_dq0 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 4.0}]]
puts "eco: buffer ahead of [$port_buffer getName] on dram_dq_out\[0\]"
