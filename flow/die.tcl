# DIE
# Both levels size from these. The die holds two partition widths and the plain channel across,
# two partition heights and the spine up, and a margin all round. The keep-out square for the
# chip's monitor pushes u_part3 south by its size less the margin, so the spine is that much
# taller in the west half than beside u_part3.
set die_aspect 1.3
set die_aspect_range {1.25 1.35}
set die_margin 20.0
set channel_limit 30.0
set keepout_size 160.0

# Spine height beside u_part3, from the global route's demand across the spine there
set spine_height 296.0
