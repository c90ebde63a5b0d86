# Synthesis buffers go before global placement, as timing-driven placement
# would remove them. One of them drives a tied scan_out port, which the scan
# stitch expects to find on its tie cell.
remove_buffers
