# every unit and channel clock gate has its enable tied high, so no unit is gated while idle
/^ sg13g2_slgcp_1 \\(g_channel_gate|u_cg_)/ { sub(/\.GATE\([^)]*\)/, ".GATE(1'b1)") }
{ print }
