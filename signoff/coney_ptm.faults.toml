# Faults planted in a copy of the RTL. The first three each undo the refusal
# of a packet whose tag retired after its acceptance, at one place where it
# can wait; the last drops link 1's match against a map write at the edge
# where it writes. Every edit is checked with grep, so a command that no
# longer matches the RTL fails its build instead of planting nothing.

# Mapped stage: MASK_WRITE and RETIRE see only the live retiring bit
[[fault]]
name = "refusal_live_in_mapped_stage"
build = '''sed -i -e "s/^  assign busy\[0\] = tag_retiring\[0\] || mapped_seen\[0\];/  assign busy[0] = tag_retiring[0];/" -e "s/^  assign busy\[1\] = tag_retiring\[1\] || mapped_seen\[1\] ||/  assign busy[1] = tag_retiring[1] ||/" rtl/ptm_head.sv && ! grep -q "|| mapped_seen\[" rtl/ptm_head.sv'''
fails = "bench"

# Ingress register: the seen bit keeps nothing from the cycles spent there
[[fault]]
name = "refusal_live_in_ingress_register"
build = '''sed -i "s/: stage_seen_q\[link\] || stage_retiring\[link\];/: 1'b0;/" rtl/ptm_head_map.sv && grep -q ": 1'b0;" rtl/ptm_head_map.sv && ! grep -q ": stage_seen_q\[link\] || stage_retiring\[link\];" rtl/ptm_head_map.sv'''
fails = "bench"

# Skid: a pair moved from the skid starts with a clear seen bit
[[fault]]
name = "refusal_lost_from_skid"
build = '''sed -i "s/? skid_full \&\& skid_seen\[link\]/? 1'b0/" rtl/ptm_head_map.sv && grep -q "stage_enable\[link\] ? 1'b0" rtl/ptm_head_map.sv'''
fails = "bench"

# VMID map: a lookup on link 1 that enters the ingress register at the edge
# of a map write keeps its match against the entry's old contents
[[fault]]
name = "map_write_match_lost_on_link1"
build = '''sed -i "s/^          stage_match\[1\]\[index\] = stage_writer_q\[1\]\[writer\];/          ;/" rtl/ptm_head_map.sv && ! grep -q "stage_match\[1\]\[index\] = stage_writer_q" rtl/ptm_head_map.sv'''
fails = "bench"
