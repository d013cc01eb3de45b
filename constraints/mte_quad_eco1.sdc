# signal transitions
# The quad's ECO rounds already hold its nets to 250 ps (runs, Quad fifth pass). Release 1.1 brings the engine
# to the same bound, and this file lets sign-off judge the bound on the quad as well.
set_max_transition 250 [current_design]
