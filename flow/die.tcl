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

# Spine height beside u_part3. Global routing of the top on this outline puts at most 725 tracks
# of horizontal demand across one gcell column there (make titanite_bti-demand), and Metal3 and
# Metal5 give 4.05 tracks a um after adjustment, so 296 um fill 60% of the spine's capacity. The
# rest is for the wires that turn into the partitions' pin fields, where the local overflow of
# the 208 um spine was.
set spine_height 296.0
