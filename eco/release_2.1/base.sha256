# Sums of the final DEF files of release 2.0 (run full-15, commit 9a6421b), built at 8 threads.
# threads 8
8ad98714272eb693feb4bf048693505a9a5db9adae6ef364051f7348d21df5d2  lane_pair/6_final.def
7bb2bd2750765ad6e7ab5def18aaff72ea6894c5231f123a3337855ca8e614b9  kimbolton/6_final.def
