# ---------------------------------------------------------------------------
# layout_session.tcl  Router settings for the stages after placement
# ---------------------------------------------------------------------------

# The router's repairs also buffer nets against crosstalk from their
# neighbours, over hardened blocks and at block inputs most of all. No limit
# of the specification asks for it, and the buffers crowd the corridor, so
# those cures are turned off.
set_signoff_parts -noise_cures 0
