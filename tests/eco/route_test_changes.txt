# Changed register pins of the route test's change, as an ECO names them
u_fitter.fit_done$_DFF_PP0_ D
