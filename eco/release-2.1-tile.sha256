# Tile views of release 2.1, built from its commit with an empty build
# folder and written by eco/view_digest.py (make base-digest BASE_DIGEST_ROOT=...).
# The GDS digest leaves out the stream's dates.
daf85bdb91e9800600b116a28f4491d2a459bd6d54a2b3129663899b2b60eca9  rrc_tile/final/final.gds
f2033f5d57685672a8052d789050da498830a852c87ad2a9713a96ad9885426e  rrc_tile/final/final.def
4667ed5cc0430f9c3730e35007d6f629c027c69617470bd81370c21521f53115  rrc_tile/abstract/rrc_tile.lef
736b3f89875e891a6e044f45bcbd80df5fd9b8ed9f989c12efb88a27ecc686ea  rrc_tile/abstract/rrc_tile_slow.lib
ef9d94bc00895e9a62b6c1324af192f5deed668a9f6378f010019cd7e6cbcf2f  rrc_tile/abstract/rrc_tile_typ.lib
394882a1da31047a8c460320faa0f77aaf8cfebaf71fac2e5ba9ed77eb05de98  rrc_tile/abstract/rrc_tile_fast.lib
5cf075ffd329be6bde465517864f1ad4c9064256f3dd34d2d8f63edc2d5fd210  rrc_tile/route/route.v
847fc73ef70702c6c2f883ce5aa20205e76c22b91245fe2325b9953e15077b3b  rrc_tile/route/route.spef
