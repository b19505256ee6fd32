# A small picture of a routed level for runs/ and the README:
#   QT_QPA_PLATFORM=offscreen LAYOUT_ODB=build/lane/6_final.odb LAYOUT_PNG=runs/lane_routed.png \
#     LAYOUT_RESOLUTION=0.2 openroad -no_splash -exit scripts/layout_picture.tcl
# The resolution is in microns per pixel.
read_db $::env(LAYOUT_ODB)
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
