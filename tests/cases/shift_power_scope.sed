# The block's nets one level further down, as in a dump from a bench that wraps the block, so that
# the power run's scope holds no net of the design
1,/^\$enddefinitions/{
  s/^\$scope module dut \$end$/&\n$scope module u_wrapper $end/
  s/^\$enddefinitions \$end$/$upscope $end\n&/
}
