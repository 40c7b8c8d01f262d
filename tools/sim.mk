# Simulator commands

# Four-state simulation of a file list, run from the repository root
# The script sets files, top and seed before it expands the command, so the dollars stay for the shell.
FOUR_STATE_SIM = poppy sim -f $$files --top $$top --seed $$seed --threads 2
export FOUR_STATE_SIM
