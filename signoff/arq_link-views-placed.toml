# ============================================================================
# arq_link-views-placed.toml
# Hand-off views of the routed partitions, at the stage that is signed off
# ============================================================================

[[macro]]
name = "lane_decoder"
lef  = "$flow_build/lane_decoder/handoff/lane_decoder.lef"
gds  = "$flow_build/lane_decoder/$decoder_stage.gds"
lib  = { slow = "$flow_build/lane_decoder/handoff/lane_decoder_slow.lib", typical = "$flow_build/lane_decoder/handoff/lane_decoder_typical.lib", fast = "$flow_build/lane_decoder/handoff/lane_decoder_fast.lib" }

[[macro]]
name = "tx_engine"
lef  = "$flow_build/tx_engine/handoff/tx_engine.lef"
gds  = "$flow_build/tx_engine/$tx_stage.gds"
lib  = { slow = "$flow_build/tx_engine/handoff/tx_engine_slow.lib", typical = "$flow_build/tx_engine/handoff/tx_engine_typical.lib", fast = "$flow_build/tx_engine/handoff/tx_engine_fast.lib" }
