# SHA-256 of release 1.3's fixed files and version 2 netlist, written by scripts/release_reference.sh
# from a build of a clean clone of e7c7299 (Record the compact fix's sign-off figures and state both fixes closed)
# Paths are relative to the build folder.
13b20bbfbd1d4aea16419e477e182e2d88183009250ef19c8952a002694d5f09  v2/synth/chest.v
36855675b4de19e5cebd37faf10061fd16b91bd54b48d99135f1b3445a8b70b7  mfix/final/chest.def
b5c9d427c280b73f8af0f5c3835af74c1d70dfe63dc6d85d57d464c40e143f5c  mfix/final/chest.v
fd1ed79be76c41a49160ea2c7eb1c0e9dda86fd647beff446f814db69e0c2c60  mfix/final/chest.spef
eecc28b5beeb3947dd63d792e866b1424d329f1472fa48c84e9492151a3548ec  compact/mfix/final/chest.def
94101e080c1896343ded47ec0c5adb2de5396a91adcc9f5c8d8d4735c914eaf5  compact/mfix/final/chest.v
b0e52d7a8bbe54dfecca049db1342f3c6e723b17bb4ed64f8dd86205f9091839  compact/mfix/final/chest.spef
