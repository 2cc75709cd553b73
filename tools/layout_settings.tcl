# Settings of laypnr's own that its database keeps, sourced by the layout
# flow before its first repair (LAYOUT_SETTINGS in tools.mk)

# laypnr buffers nets into and over hardened blocks against crosstalk, which
# no limit of the project asks for. At the top, those buffers can only stand
# where the channels meet the spine, and they crowded those junctions until
# detailed routing failed there.
set_signoff_parts -noise_cures 0
