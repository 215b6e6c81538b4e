29dde11efa3ec642fa5e92121201ecadb33f97a6bfbde81536f0f07cdf8503bf  build/rast16/flow/results/asap7/rast/base/6_final.def
