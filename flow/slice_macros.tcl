# Port slice memory columns

# Each side lists its columns from the core edge inwards, each column from
# south to north. Row r of a side holds node-state bank r (or r + 3), its
# low word innermost, its high word next and its link memory beside that.
set macro_columns {
    west {
        {u_decision.u_child_0.* u_decision.u_child_1.* u_decision.u_profile.*}
        {u_wheel.u_link_0.* u_wheel.u_link_1.* u_wheel.u_link_2.*}
        {u_node_state.u_high_0.* u_node_state.u_high_1.* u_node_state.u_high_2.*}
        {u_node_state.u_low_0.* u_node_state.u_low_1.* u_node_state.u_low_2.*}
    }
    east {
        {u_wheel.u_slot_0.* u_wheel.u_slot_1.* u_wheel.u_slot_2.*}
        {u_wheel.u_link_3.* u_wheel.u_link_4.* u_wheel.u_link_5.*}
        {u_node_state.u_high_3.* u_node_state.u_high_4.* u_node_state.u_high_5.*}
        {u_node_state.u_low_3.* u_node_state.u_low_4.* u_node_state.u_low_5.*}
    }
}
