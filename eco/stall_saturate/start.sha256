1169b2c1cbdced59c1d5d3dd42b91c0c3c20ec98e87e7170d375c02a9091c70b  build/flow/final.def
