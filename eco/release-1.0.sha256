34cb990ce504232c3815289ce817b26ec4a31426791ca97d6449c226b9f0122e  build/flow/results/asap7/rast/base/6_final.def
