// Functional kit cell models without delays, for the project's own simulations
`define FUNCTIONAL
`define UNIT_DELAY
