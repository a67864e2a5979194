# SHA-256 of release 2.1's spin files, written by scripts/spin_reference.sh
# from a build of a clean clone of 748114d (Open the README with release 2.1 signed off in run 47, its targets against run 47's figures)
# Paths are relative to the build folder.
fc9593070f031fb9f434980e13ebfacc1754a6059f521b62777d9c6ace5cb53c  lp/synth/chest.v
88f3e06ac18c480deaae8f506deaae0d679a8efa8272401b2cca7ae3481770d1  lp/final/chest.def
eedac8685b8d2511a1e85a81df8724b1d721539c576d0c5a4efc891197d7ae38  lp/final/chest.v
9e614699f58a95394971735846140b74defa7c60bc0e193c631f8cdd3c433607  lp/final/chest.spef
