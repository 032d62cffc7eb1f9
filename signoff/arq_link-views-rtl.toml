# ============================================================================
# arq_link-views-rtl.toml
# Partitions by their RTL ports, for early runs
# ============================================================================

[[macro]]
name = "lane_decoder"

[[macro]]
name = "tx_engine"
