# SHA-256 of release 1.2's base files, written by scripts/base_reference.sh
# from a build of a clean clone of 843f7ea (Document release 1.2: drop, hold margin and spare cells)
# Paths are relative to the build folder.
680c599e21a30e1fca8593ce5db07f1c0ffe7cdbe4e80ac17d3407b11dd07158  synth/chest.v
ac21c4d9a09b3494b8b2b581258dbeffbddab747dc2542cfe0f8d3fdcba363b2  final/chest.def
65a9e7d2b83e1dcd6486d01ebc6f2f7ace5d9a8085470b9ca0098f8b5760829a  final/chest.v
78b9b20517f7ec42c46281dbe79f765c4406b19e9563629cd77077420cadb8a5  final/chest.spef
99a099767cda294014bb5df7bff0c5a3d8dd5beeb1121e1888f0c4e314cb0342  compact/final/chest.def
7044b0c26234aba9e6c4dfb9d0aa09f734644429f404b392a93df7cd67078052  compact/final/chest.v
a552da49e12f569a243307e34ec1b807e1e9438103d5b84faf3fb27878879df8  compact/final/chest.spef
