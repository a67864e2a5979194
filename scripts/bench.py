# Simulator runs of the check benches

import os
import shlex
import subprocess
import threading


def run_bench(sim, top, files, run_dir, prefix, timeout):
    # Echo the bench's own lines and keep the rest in the log. Only exit 0 with a PASS line passes.
    os.makedirs(run_dir, exist_ok=True)
    log_path = os.path.join(run_dir, "sim.log")
    command = shlex.split(sim) + [top] + [os.path.abspath(path) for path in files]
    print("%s simulating, log in %s" % (prefix, log_path), flush=True)
    bench_lines = []
    other_lines = []

    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=run_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        def echo():
            for line in process.stdout:
                log.write(line)
                if line.startswith(prefix):
                    print(line.rstrip(), flush=True)
                    bench_lines.append(line)
                else:
                    other_lines.append(line)

        # Read on a thread of its own, so that a silent hang still meets the time-out
        reader = threading.Thread(target=echo)
        reader.start()
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            reader.join()
            return "the simulation timed out after %d s" % timeout
        reader.join()

    passed = any(line.startswith(prefix + " PASS") for line in bench_lines)
    if status != 0 or not passed:
        print("".join(other_lines[-10:]).rstrip())
        return "simulator exit %d%s" % (status, "" if passed else ", no PASS line")
    return None
