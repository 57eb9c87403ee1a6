# HARDENED PLANE
# Abstract and timing view of one corner, from the plane's own run.
set plane_views $::env(PLANE_VIEWS)
read_lef $plane_views/mcw_plane.lef
read_liberty $plane_views/mcw_plane_$corner.lib
